SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk
-include signoff/signoff.mk

# CI
# Function at the top (the bench covers every lane, and its coverage and
# mutants are judged there), the lane's flow through global placement with its
# checks and equivalence, the constraints of both levels, and the floorplan
# targets.
SIGNOFF ?= signoff
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-lane ci-early-lane ci-early-top ci-floorplan
ci: ci-function ci-lane ci-early-lane ci-early-top ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/jam_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_function

ci-lane: jam_lane-check jam_lane-equiv

ci-early-lane: jam_lane-place_global
	$(SIGNOFF) run signoff/jam_lane.toml --early $(BUILD)/jam_lane/place_global.def --out $(BUILD)/signoff/ci_early_lane

ci-early-top: jam_top-synth
	$(SIGNOFF) run signoff/jam_top.toml --early $(BUILD)/synth/jam_top.v --out $(BUILD)/signoff/ci_early_top

ci-floorplan: jam_lane-place_global
	$(PYTHON) scripts/floorplan_check.py $(BUILD)/jam_lane/place_global.def
