# TOOLS
SYNTH    := gatesyn
PNR      := laypnr
EQUIV    := eqcheck
OPENROAD := openroad
THREADS  ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

# CONTENT STAMPS
# A stamp holds the sums of its prerequisites and of STAMP_SETTINGS. It is
# rewritten only when that text changes, so a stage that depends on it is redone
# when the content of its inputs changes, not their dates. The temporary file
# carries make's process number, so that two makes in one build folder (the
# signoff target's streams) never write the same one.
.PHONY: FORCE
FORCE:

%.sha: FORCE
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum "$$file"; done; \
	   echo '$(STAMP_SETTINGS)'; } > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm -f $@.$$PPID.new; else mv -f $@.$$PPID.new $@; echo "changed: $@"; fi

# SYNTHESIS
# $(BUILD)/synth/LEVEL.v from the files RTL_LEVEL, with SDC_FUNC_LEVEL.
$(BUILD)/synth/%.v: $(BUILD)/synth/%.sha
	@mkdir -p $(@D)
	rm -rf $(BUILD)/synth/$*.stages
	LEVEL=$* \
	SYNTH_FILES='$(RTL_$*)' \
	SYNTH_SDC='$(SDC_FUNC_$*)' \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' \
	SYNTH_MACRO_LIBS='$(SYNTH_LIBS_$*)' \
	SYNTH_VT='$(VT_SYNTH)' \
	SYNTH_OUT=$(BUILD)/synth/$* \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/$*.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/$*.log; exit 1; }
	@grep -E '^(cells|area|macros|vt)' $(BUILD)/synth/$*.summary

# PLACE AND ROUTE
# $(BUILD)/LEVEL/STAGE.odb (or .done) runs flow/common/STAGE.tcl, or
# STAGE_SCRIPT where a rule sets it, with the level's settings in the
# environment. STAGE_INPUT names the database of the stage before.
stage_level = $(patsubst %/,%,$(dir $(1)))
stage_name  = $(notdir $(1))

define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	LEVEL=$(call stage_level,$*) \
	LEVEL_DIR=$(LEVEL_DIR_$(call stage_level,$*)) \
	STAGE=$(call stage_name,$*) \
	STAGE_INPUT='$(STAGE_INPUT)' \
	RESULTS_DIR=$(@D) \
	NETLIST=$(BUILD)/synth/$(call stage_level,$*).v \
	SDC_FUNC='$(SDC_FUNC_$(call stage_level,$*))' \
	SDC_SHIFT='$(SDC_SHIFT_$(call stage_level,$*))' \
	SDC_DIR=$(SIGNOFF_SDC_DIR) \
	MACRO_LEFS='$(MACRO_LEFS_$(call stage_level,$*))' \
	MACRO_LIBS='$(MACRO_LIBS_$(call stage_level,$*))' \
	VT_FLAVOURS='$(VT_PNR)' \
	CORNER=$(CORNER) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	STAGE_HOOKS=tools/pnr_hooks.tcl \
	$(PNR) -no_init -no_splash -exit -threads $(THREADS) \
	  $(or $(STAGE_SCRIPT),flow/common/$(call stage_name,$*).tcl) \
	  > $(@D)/logs/$(call stage_name,$*).log 2>&1 \
	  || { tail -30 $(@D)/logs/$(call stage_name,$*).log; exit 1; }
endef

$(BUILD)/%.odb $(BUILD)/%.def: $(BUILD)/%.sha
	$(run_stage)

$(BUILD)/%.done: $(BUILD)/%.sha
	$(run_stage)
	@touch $@

# PICTURES
# The open tools read DEF only. IMAGE_DEF, IMAGE_LEFS and the script come from
# the rule that asks for the picture.
IMAGE_WIDTH ?= 1200

$(BUILD)/%.png: $(BUILD)/%.sha
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	IMAGE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_PNR),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(vt))))_1x_220121a.lef) $(IMAGE_LEFS)' \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -no_splash -exit $(IMAGE_SCRIPT) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# EQUIVALENCE
# $(BUILD)/LEVEL/equiv/NAME.ok proves EQUIV_NETLIST against the level's RTL.
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/.
$(BUILD)/%.ok: $(BUILD)/%.sha
	@work=$$(realpath -m $(BUILD))/$*; rm -rf $$work; mkdir -p $$work/in; \
	top=$(EQUIV_TOP); \
	$(SYNTH) ref --top $$top $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$(EQUIV_TOP)),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_REMOVE_PORTS),--remove-port $(port)) \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_$(EQUIV_TOP)) \
	  > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	$(PYTHON) scripts/netlist_drop_ports.py $(EQUIV_NETLIST) $$work/in/net.v $(EQUIV_REMOVE_PORTS) || exit 1; \
	cp -r $(EQUIV_STAGES) $$work/in/stages || exit 1; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$$top'"; \
	  echo "verilog_design2_top: '$$top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(EQUIV_HOLD)))}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma) ,$(EQUIV_IGNORED_CELLS))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $$work/job.yaml; \
	status=0; cd $$work && $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
	@touch $@

space := $(subst ,, )
comma := ,
PYTHON ?= python3
EQUIV_WALL_S ?= 1800

# FOUR-STATE SIMULATION
# $(call sim_four_state,TOP,FILE_LIST,PLUSARGS,CACHE_DIR), for the layout's own
# checks; tools/sim.mk holds the command line.
sim_four_state = $(call sim_four_state_run,$(1),$(2),$(3),$(4))
