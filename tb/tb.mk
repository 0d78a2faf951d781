# TESTBENCH
# bench-verilator builds the bench once and runs every case; bench-sim runs them
# through the four-state simulator. A run passes when its output holds BENCH PASS
# and no BENCH FAIL.
include tools/sim.mk

TB_DIR      := $(BUILD)/tb
TB_TOP      := jam_tb
TB_PERIOD   := 1.0
TB_SOURCES  := tb/jam_frame_pkg.sv tb/jam_model_pkg.sv tb/jam_check_pkg.sv tb/jam_tb_port.sv tb/jam_tb.sv
TB_RUNS     := workload rules crc regs enable delay backpressure throttle core_reset ctl_reset port_reset model
TB_MODELS   := $(sort $(wildcard tb/models/*.v))

# File lists and runs come from the design description once it exists, so that
# these targets run what sign-off runs
TB_DESIGN   := $(wildcard design.json)
ifneq ($(TB_DESIGN),)
TB_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(TB_MODELS)
TB_SOURCES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_RUNS     := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
else
TB_RTL      := $(sort $(wildcard rtl/*.sv)) $(TB_MODELS)
endif

.PHONY: bench-verilator bench-sim

$(TB_DIR)/files.f: $(TB_RTL) $(TB_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_RTL) $(TB_SOURCES) > $@

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_DIR)/files.f
	@mkdir -p $(@D)
	$(call sim_verilator_build,$(TB_TOP),$<,$(@D)) > $(TB_DIR)/verilator/build.log 2>&1 \
	  || { tail -40 $(TB_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(TB_DIR)/verilator/V$(TB_TOP)
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/verilator/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call sim_verilator_run,$(TB_TOP),$(TB_DIR)/verilator,+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    status=1; printf '%-14s FAIL %6d ms  %s\n' $$run $$ms $$log; \
	  else printf '%-14s pass %6d ms\n' $$run $$ms; fi; \
	done; exit $$status

bench-sim: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/sim
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/sim/$$run.log; \
	  $(call sim_four_state_run,$(TB_TOP),$<,+test=$$run +period_ns=$(TB_PERIOD),$(TB_DIR)/sim/cache) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    status=1; printf '%-14s FAIL  %s\n' $$run $$log; \
	  else printf '%-14s pass\n' $$run; fi; \
	done; exit $$status
