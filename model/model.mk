# PROTOCOL MODELS

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY  := 8000000
MODEL_NAMES   := psn_messages state_pipeline
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

.PHONY: model model-clean model-force
.SECONDARY: $(foreach name,$(MODEL_NAMES) state_pipeline_r8,$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).bin) $(MODEL_BUILD)/state_pipeline_r8.m

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_BUILD)/state_pipeline_r8.fail

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m model/model.mk
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The header-only hold of the register-access stall, with the starvation bound
# lifted so that the check reaches the lost update behind it.
$(MODEL_BUILD)/state_pipeline_r8.m: model/state_pipeline.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  HOLD_HEADER_ONLY: false;/  HOLD_HEADER_ONLY: true;/' \
	    -e 's/^  MAX_WAIT: 6;/  MAX_WAIT: 30;/' $< > $@
	grep -q '^  HOLD_HEADER_ONLY: true;' $@
	grep -q '^  MAX_WAIT: 30;' $@

# A run passes only on a clean finish inside the time and memory limits, so a
# state-space overrun fails like any error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $< ) > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A2 -E 'Status:|State Space Explored:' $(MODEL_BUILD)/$*.log | grep -v '^--' ; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAILED (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; fi
	@echo "model $*: passed" | tee $@

# The variant must fail, and on the lost update.
$(MODEL_BUILD)/state_pipeline_r8.fail: $(MODEL_BUILD)/state_pipeline_r8.bin model-force
	@rm -f $@
	( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $< ) > $(MODEL_BUILD)/state_pipeline_r8.log 2>&1; \
	  status=$$?; \
	  grep -m1 'Assertion failed' $(MODEL_BUILD)/state_pipeline_r8.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'frame read missed an earlier update' $(MODEL_BUILD)/state_pipeline_r8.log; then \
	    echo "model state_pipeline_r8: did not fail as expected (exit $$status)"; exit 1; fi
	@echo "model state_pipeline_r8: failed as expected" | tee $@

model-clean:
	rm -rf $(MODEL_BUILD)

model-force:
