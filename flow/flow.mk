# LEVELS
# The stage scripts in flow/common are shared. Each level keeps its own in
# LEVEL_DIR:
#   settings.tcl   variables read by every stage
#   floorplan.tcl  die, tracks, macros, keep-outs and taps
#   pins.tcl       pin constraints and place_pins
#   grid.tcl       the power grid's definition (the stage runs pdngen)
#   image.tcl      the picture, run by the open tools on a DEF
# and optional hooks named after the stage they end (post_floorplan.tcl,
# post_place_global.tcl, post_place_detail.tcl).
LEVELS := jam_lane jam_top
LEVEL_DIR_jam_lane := flow/lane
LEVEL_DIR_jam_top  := flow/top

# The lane's views come from its routed database.
VIEWS_FROM_jam_lane   := final
VIEWS_SCRIPT_jam_lane := flow/common/views_final.tcl

STAGES := floorplan place_global place_detail
CORNERS := SS TT FF
CORNER ?= SS

# Synthesis maps to LVT and RVT and the router may use SLVT where repair
# needs it, so the SLVT share stays under the specification's 28%.
VT_SYNTH ?= LVT RVT
VT_PNR   ?= LVT RVT SLVT

# SOURCES
rtl_from_json = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_jam_lane ?= $(if $(wildcard designs/jam_lane.json),$(call rtl_from_json,designs/jam_lane.json),$(filter-out rtl/jam_top.sv,$(wildcard rtl/*.sv)))
RTL_jam_top  ?= $(if $(wildcard design.json),$(call rtl_from_json,design.json),$(wildcard rtl/*.sv))

# Until the constraints exist, a clock-only file of one's own in build/ stands in.
sdc_or_stand_in = $(firstword $(wildcard sdc/$(1)_$(2).sdc) $(BUILD)/$(1)/stand_in_$(2).sdc)
SDC_FUNC_jam_lane  = $(call sdc_or_stand_in,jam_lane,func)
SDC_SHIFT_jam_lane = $(call sdc_or_stand_in,jam_lane,shift)
SDC_FUNC_jam_top   = $(call sdc_or_stand_in,jam_top,func)
SDC_SHIFT_jam_top  = $(call sdc_or_stand_in,jam_top,shift)

# MACROS
# The top takes the lane as a black box in synthesis and as its abstract and
# timing view in the layout.
FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
FAKERAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LANE_VIEWS  := $(BUILD)/jam_lane/views

BLACKBOXES_jam_top := jam_lane
SYNTH_LIBS_jam_top := $(FAKERAM_LIB)
MACRO_LEFS_jam_top  = $(FAKERAM_LEF) $(LANE_VIEWS)/jam_lane.lef
MACRO_LIBS_jam_top  = $(FAKERAM_LIB) $(LANE_VIEWS)/jam_lane_$(CORNER).lib

# STAGES
# The top's clock-stage scripts are read from the clock stage on, and are
# listed there.
LATE_ONLY_jam_top := flow/top/clock.tcl flow/top/trunk.tcl flow/top/balance.tcl flow/top/cts.tcl \
                     flow/top/routing.tcl flow/top/image_routed.tcl flow/top/eco.tcl flow/top/eco_extract.tcl
stage_scripts = flow/common/load.tcl flow/common/report.tcl tools/pnr_hooks.tcl \
                $(filter-out %/image.tcl $(LATE_ONLY_$(1)),$(wildcard $(LEVEL_DIR_$(1))/*.tcl))

define level_stages
$(BUILD)/synth/$(1).sha: tools/synth.tcl $(RTL_$(1)) $(SDC_FUNC_$(1))
$(BUILD)/synth/$(1).sha: private STAMP_SETTINGS = $(VT_SYNTH) $(THREADS) $(BLACKBOXES_$(1)) $(SYNTH_LIBS_$(1))

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/synth/$(1).v flow/common/floorplan.tcl scripts/scan_swap.tcl \
  $(call stage_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))
$(BUILD)/$(1)/place_global.sha: $(BUILD)/$(1)/floorplan.odb flow/common/place_global.tcl scripts/scan_stitch.tcl \
  $(call stage_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))
$(BUILD)/$(1)/place_detail.sha: $(BUILD)/$(1)/place_global.odb flow/common/place_detail.tcl \
  $(call stage_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))

$(BUILD)/$(1)/place_global.odb $(BUILD)/$(1)/place_global.def: private STAGE_INPUT = $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/place_detail.odb $(BUILD)/$(1)/place_detail.def: private STAGE_INPUT = $(BUILD)/$(1)/place_global.odb
$(BUILD)/$(1)/place_global.v: $(BUILD)/$(1)/place_global.odb ;

# Checks on the placed database, for CI
$(BUILD)/$(1)/check.sha: $(BUILD)/$(1)/place_global.odb flow/common/check.tcl \
  $(call stage_scripts,$(1)) $(SDC_FUNC_$(1))
$(BUILD)/$(1)/check.done: private STAGE_INPUT = $(BUILD)/$(1)/place_global.odb

# Timing views, one corner a session, from the placed database or, where
# VIEWS_FROM_LEVEL names it, the final one
$(foreach corner,$(CORNERS),
$(BUILD)/$(1)/views_$(corner).sha: $(BUILD)/$(1)/$(or $(VIEWS_FROM_$(1)),place_detail).odb $(or $(VIEWS_SCRIPT_$(1)),flow/common/views.tcl) \
  $(call stage_scripts,$(1)) $(SDC_FUNC_$(1))
$(BUILD)/$(1)/views_$(corner).sha: private STAMP_SETTINGS = $(corner)
$(BUILD)/$(1)/views_$(corner).done: private STAGE_INPUT = $(BUILD)/$(1)/$(or $(VIEWS_FROM_$(1)),place_detail).odb
$(BUILD)/$(1)/views_$(corner).done: private STAGE_SCRIPT = $(or $(VIEWS_SCRIPT_$(1)),flow/common/views.tcl)
$(BUILD)/$(1)/views_$(corner).done: private CORNER = $(corner)
)

# Placed picture
$(BUILD)/$(1)/image.sha: $(BUILD)/$(1)/place_detail.def $(LEVEL_DIR_$(1))/image.tcl
$(BUILD)/$(1)/image.sha: private STAMP_SETTINGS = $(IMAGE_WIDTH)
$(BUILD)/$(1)/image.png: private IMAGE_DEF = $(BUILD)/$(1)/place_detail.def
$(BUILD)/$(1)/image.png: private IMAGE_LEFS = $(MACRO_LEFS_$(1))
$(BUILD)/$(1)/image.png: private IMAGE_SCRIPT = $(LEVEL_DIR_$(1))/image.tcl

.PHONY: $(1)-synth $(addprefix $(1)-,$(STAGES)) $(1)-check $(1)-views $(1)-image
$(1)-synth: $(BUILD)/synth/$(1).v
$(foreach stage,$(STAGES),$(1)-$(stage): $(BUILD)/$(1)/$(stage).odb
)
$(1)-check: $(BUILD)/$(1)/check.done
$(1)-views: $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views_$(corner).done)
$(1)-image: $(BUILD)/$(1)/image_small.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

$(BUILD)/%.sha: private STAMP_SETTINGS ?= $(VT_PNR) $(THREADS)

# Pictures for the documents: drawn large so that every cell shows, then
# averaged down.
IMAGE_WIDTH = 1600
$(BUILD)/%/image_small.png: $(BUILD)/%/image.png scripts/png_shrink.py
	$(PYTHON) scripts/png_shrink.py $< $@ 4

# The top's floorplan needs the lane's views.
$(BUILD)/jam_top/floorplan.sha: $(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_SS.lib
$(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_SS.lib: $(BUILD)/jam_lane/views_SS.done ;
$(LANE_VIEWS)/jam_lane_TT.lib: $(BUILD)/jam_lane/views_TT.done ;
$(LANE_VIEWS)/jam_lane_FF.lib: $(BUILD)/jam_lane/views_FF.done ;

# EQUIVALENCE
# The lane after global placement, with its scan chains stitched: scan_en is
# held at 0 and the scan outputs are taken off both sides.
EQUIV_KIT_LIBS = $(sort $(foreach vt,$(VT_PNR),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

$(BUILD)/jam_lane/equiv/place_global.sha: $(BUILD)/jam_lane/place_global.v $(BUILD)/synth/jam_lane.v \
  $(RTL_jam_lane) scripts/netlist_drop_ports.py tools/tools.mk
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_TOP = jam_lane
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_NETLIST = $(BUILD)/jam_lane/place_global.v
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_STAGES = $(BUILD)/synth/jam_lane.stages
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_LIBS = $(EQUIV_KIT_LIBS)
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_CLOCKS = core_clk port_clk
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_HOLD = scan_en=0
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_REMOVE_PORTS = scan_out
$(BUILD)/jam_lane/equiv/place_global.ok: private EQUIV_IGNORED_CELLS = TAPCELL*

.PHONY: jam_lane-equiv
jam_lane-equiv: $(BUILD)/jam_lane/equiv/place_global.ok

# CLOCK TREE, ROUTING AND FINISH
# The lane goes on from its placement to a final DEF, netlist, SPEF and GDS.
# These stages time both modes at SS and FF. Global routing stops on overflow
# and detailed routing on a far setup miss, so each is judged before the next.
late_scripts = flow/common/load_scenes.tcl flow/common/report.tcl tools/pnr_hooks.tcl \
               $(LEVEL_DIR_$(1))/settings.tcl $(LEVEL_DIR_$(1))/routing.tcl

define late_stages
$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place_detail.odb flow/common/cts.tcl \
  $(call late_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))
$(BUILD)/$(1)/route_global.sha: $(BUILD)/$(1)/cts.odb flow/common/route_global.tcl \
  $(call late_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))
$(BUILD)/$(1)/route_detail.sha: $(BUILD)/$(1)/route_global.odb flow/common/route_detail.tcl \
  $(call late_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/route_detail.odb flow/common/finish.tcl \
  $(call late_scripts,$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1))

$(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/cts.def: private STAGE_INPUT = $(BUILD)/$(1)/place_detail.odb
$(BUILD)/$(1)/route_global.odb $(BUILD)/$(1)/route_global.def: private STAGE_INPUT = $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/route_detail.odb $(BUILD)/$(1)/route_detail.def: private STAGE_INPUT = $(BUILD)/$(1)/route_global.odb
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def: private STAGE_INPUT = $(BUILD)/$(1)/route_detail.odb
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def: private STAGE_SCRIPT = flow/common/finish.tcl
$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

# GDS: the final DEF with the kit's cells as instances
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/gds_merge.py
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd design=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd platform=$(PLATFORM_DIR) -rd lefs='$(MACRO_LEFS_$(1))' > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log

.PHONY: $(1)-cts $(1)-route_global $(1)-route_detail $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route_global: $(BUILD)/$(1)/route_global.odb
$(1)-route_detail: $(BUILD)/$(1)/route_detail.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

KLAYOUT ?= klayout
LATE_LEVELS := jam_lane
$(foreach level,$(LATE_LEVELS),$(eval $(call late_stages,$(level))))

# OWN CHECKS OF THE LANE
# Simulation models of the kit's cells come from their Liberty functions, for
# every flavour; the kit ships Verilog for RVT alone.
LANE_SIM     := $(BUILD)/jam_lane/sim
LANE_NETLIST ?= $(BUILD)/jam_lane/final.v
LANE_CELL_LIBS = $(foreach vt,$(VT_PNR),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
YOSYS ?= yosys

$(LANE_SIM)/cells.v: flow/flow.mk
	@mkdir -p $(@D)
	$(YOSYS) -q -p '$(foreach lib,$(LANE_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Scan shift: a random pattern through every chain of the netlist, each of the
# length that the stitch gave it.
lane_chain_lengths = $(shell sed -n 's/^scan: chain \([0-9]\) has \([0-9]*\) flops/+length\1=\2/p' $(BUILD)/jam_lane/logs/place_global.log)

.PHONY: jam_lane-scan-flush jam_lane-reset-check
jam_lane-scan-flush: $(LANE_NETLIST) $(LANE_SIM)/cells.v tests/lane/scan_flush_tb.sv
	@mkdir -p $(LANE_SIM)
	@printf '%s\n' $(LANE_SIM)/cells.v $(LANE_NETLIST) tests/lane/scan_flush_tb.sv > $(LANE_SIM)/scan_flush.f
	@$(call sim_four_state,scan_flush_tb,$(LANE_SIM)/scan_flush.f,$(lane_chain_lengths),$(LANE_SIM)/cache) \
	  > $(LANE_SIM)/scan_flush.log 2>&1; status=$$?; \
	grep -E '^(chain|SCAN)' $(LANE_SIM)/scan_flush.log; \
	grep -q '^SCAN PASS' $(LANE_SIM)/scan_flush.log && [ $$status -eq 0 ]

# Reset from an unknown start: every control output known, in four states.
jam_lane-reset-check: $(LANE_NETLIST) $(LANE_SIM)/cells.v tests/lane/reset_tb.sv
	@mkdir -p $(LANE_SIM)
	@printf '%s\n' $(LANE_SIM)/cells.v $(LANE_NETLIST) tests/lane/reset_tb.sv > $(LANE_SIM)/reset.f
	@$(call sim_four_state,reset_tb,$(LANE_SIM)/reset.f,,$(LANE_SIM)/cache) \
	  > $(LANE_SIM)/reset.log 2>&1; status=$$?; \
	grep -E '^ *(RESET|dly_wr)' $(LANE_SIM)/reset.log; \
	grep -q '^RESET PASS' $(LANE_SIM)/reset.log && [ $$status -eq 0 ]

# SLVT share and utilization of the final layout
.PHONY: jam_lane-cells-check
jam_lane-cells-check: $(BUILD)/jam_lane/final.def scripts/lane_cells_check.py
	$(PYTHON) scripts/lane_cells_check.py $< --platform $(PLATFORM_DIR)

# The same share for the top's own cells and for the whole design, with every
# lane counted as the lane's final layout. The routed DEFs are no
# prerequisites, so the check never starts the flow.
.PHONY: jam_top-cells-check
jam_top-cells-check: scripts/lane_cells_check.py
	@for file in $(BUILD)/jam_lane/final.def $(BUILD)/jam_top/final.def; do \
	  [ -f $$file ] || { echo "cells check: no $$file"; exit 1; }; \
	done
	$(PYTHON) scripts/lane_cells_check.py $(BUILD)/jam_lane/final.def --top $(BUILD)/jam_top/final.def \
	  --platform $(PLATFORM_DIR)

# ROUTED PICTURE
# Copied by hand into the documents when the layout changes.
$(BUILD)/jam_lane/routed.sha: $(BUILD)/jam_lane/final.def flow/common/image_routed.tcl
$(BUILD)/jam_lane/routed.sha: private STAMP_SETTINGS = $(IMAGE_WIDTH)
$(BUILD)/jam_lane/routed.png: private IMAGE_DEF = $(BUILD)/jam_lane/final.def
$(BUILD)/jam_lane/routed.png: private IMAGE_SCRIPT = flow/common/image_routed.tcl

.PHONY: jam_lane-picture
jam_lane-picture: $(BUILD)/jam_lane/routed.png scripts/png_shrink.py
	$(PYTHON) scripts/png_shrink.py $< doc/img/jam_lane_routed.png 2
