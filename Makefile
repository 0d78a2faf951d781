SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include signoff/signoff.mk

# CI
# Function at the top (the bench covers every lane, and its coverage and
# mutants are judged there), the lane's flow through global placement with its
# checks and equivalence, the constraints of both levels, and the floorplan
# targets of both levels.
SIGNOFF ?= signoff
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-lane ci-early-lane ci-early-top ci-floorplan ci-floorplan-top
ci: ci-function ci-lane ci-early-lane ci-early-top ci-floorplan ci-floorplan-top

ci-function:
	$(SIGNOFF) run signoff/jam_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_function

ci-lane: jam_lane-check jam_lane-equiv

ci-early-lane: jam_lane-place_global
	$(SIGNOFF) run signoff/jam_lane.toml --early $(BUILD)/jam_lane/place_global.def --out $(BUILD)/signoff/ci_early_lane

ci-early-top: jam_top-synth
	$(SIGNOFF) run signoff/jam_top.toml --early $(BUILD)/synth/jam_top.v --out $(BUILD)/signoff/ci_early_top

ci-floorplan: jam_lane-place_global
	$(PYTHON) scripts/floorplan_check.py $(BUILD)/jam_lane/place_global.def

# The top's floorplan stage on an abstract written from the lane's global
# placement, whose outline and pins are those of the lane's floorplan. It runs
# in a build folder of its own, so that these views never stand in for the
# routed lane's. The netlist and the lane's placement are linked in and marked
# old, so the inner make builds only the views, the floorplan and the check.
CI_TOP_BUILD = $(BUILD)/ci_top

ci-floorplan-top: jam_lane-place_global jam_top-synth
	@mkdir -p $(CI_TOP_BUILD)/synth $(CI_TOP_BUILD)/jam_lane
	@ln -sf $(abspath $(BUILD))/synth/jam_top.v $(CI_TOP_BUILD)/synth/jam_top.v
	@ln -sf $(abspath $(BUILD))/jam_lane/place_global.odb $(CI_TOP_BUILD)/jam_lane/place_global.odb
	$(MAKE) BUILD=$(CI_TOP_BUILD) VIEWS_FROM_jam_lane=place_global VIEWS_SCRIPT_jam_lane=flow/common/views.tcl \
	  -o $(CI_TOP_BUILD)/synth/jam_top.v -o $(CI_TOP_BUILD)/jam_lane/place_global.odb jam_top-floorplan-stage-check
