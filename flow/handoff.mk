# HAND-OFF VIEWS
# What chip integration builds with, written or copied from the routed
# databases into $(BUILD)/handoff/LEVEL. Nothing here is committed.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4

# LANE ABSTRACT AND TIMING MODELS
# The views targets write each corner's model in a session of its own, from
# the constraints less their set_driving_cell lines.
HANDOFF_LANE := $(HANDOFF)/jam_lane/jam_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jam_lane/jam_lane_$(corner).lib)

$(HANDOFF)/jam_lane/jam_lane.lef: $(LANE_VIEWS)/jam_lane.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/jam_lane/jam_lane_$(corner).lib: $(LANE_VIEWS)/jam_lane_$(corner).lib))

# GDS, NETLISTS AND CONSTRAINTS
# The top's GDS holds the lanes' GDS and the kit's cells. The banks stay empty
# cells named fakeram_256x128, since the kit has no layout for them.
define handoff_copies
HANDOFF_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc: sdc/$(1)_$(mode).sdc
)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# Read after the functional constraints where the lanes are timed flat
HANDOFF_jam_top += $(HANDOFF)/jam_top/jam_top_flat_func.sdc
$(HANDOFF)/jam_top/jam_top_flat_func.sdc: sdc/jam_top_flat_func.sdc

HANDOFF_COPIES := $(HANDOFF_LANE) $(foreach level,$(LEVELS),$(HANDOFF_$(level)))

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit's extraction rules hold one model (DensityRate 1), so every corner
# takes model 0 and its values are the finish stage's. Each corner is still
# extracted in a session of its own, so that a kit with a model a corner only
# needs its index here.
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RC_MODEL_SS := 0
RC_MODEL_TT := 0
RC_MODEL_FF := 0

define extract_script
read_db $$::env(EXTRACT_DB)
define_process_corner -ext_model_index $$::env(EXTRACT_MODEL) $$::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $$::env(EXTRACT_RULES)
write_spef $$::env(EXTRACT_SPEF)
endef

# Rewritten only when its text changes, as the stage stamps are
$(BUILD)/extract_spef.tcl: FORCE
	@mkdir -p $(@D)
	$(file >$@.new,$(extract_script))
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define handoff_spef
HANDOFF_SPEF_$(1) += $(HANDOFF)/$(1)/$(1)_$(2).spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/final.odb $(BUILD)/extract_spef.tcl $(RC_RULES)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	EXTRACT_DB=$(BUILD)/$(1)/final.odb EXTRACT_MODEL=$(RC_MODEL_$(2)) EXTRACT_CORNER=$(2) \
	EXTRACT_RULES=$(RC_RULES) EXTRACT_SPEF=$$@ \
	$(PNR) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(BUILD)/extract_spef.tcl \
	  > $(BUILD)/$(1)/logs/handoff_spef_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/handoff_spef_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# CLOCK REPORT
# Trunk arrival, insertion, skew and enable slack of each gate at SS and FF go
# with the views. The report fails on the misses that signoff/pending lists,
# so its verdict stays in the file and make goes on.
$(CLOCK_REPORT_DIR)/summary.txt: $(BUILD)/jam_top/final.odb $(BUILD)/jam_top/final.spef \
  $(BUILD)/jam_lane/final.v $(BUILD)/jam_lane/final.spef
	-$(MAKE) --no-print-directory jam_top-clock-report

$(HANDOFF)/jam_top/clock_report.txt: $(CLOCK_REPORT_DIR)/summary.txt
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
HANDOFF_FILES := $(HANDOFF_COPIES) $(foreach level,$(LEVELS),$(HANDOFF_SPEF_$(level))) \
  $(HANDOFF)/jam_top/clock_report.txt

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) SHA256SUMS
