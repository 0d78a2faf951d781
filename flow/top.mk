# FLOORPLAN CHECK
# Holds a level's placed DEF, and its settings, to the floorplan and scan
# targets. The top needs the lane's abstract for the lane's size and pins.
FLOORPLAN_CHECK_LEFS_jam_top = $(LANE_VIEWS)/jam_lane.lef

$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/place_detail.def scripts/floorplan_check.py
	$(PYTHON) scripts/floorplan_check.py $< $(foreach lef,$(FLOORPLAN_CHECK_LEFS_$*),--lef $(lef)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The floorplan stage alone, before the cells, enable flops and chains are
# placed.
$(BUILD)/%/floorplan_stage_check.txt: $(BUILD)/%/floorplan.def scripts/floorplan_check.py
	$(PYTHON) scripts/floorplan_check.py --stage floorplan $< $(foreach lef,$(FLOORPLAN_CHECK_LEFS_$*),--lef $(lef)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: jam_lane-floorplan-check jam_top-floorplan-check jam_top-floorplan-stage-check floorplan-check jam_top-bumps jam_top-picture
jam_lane-floorplan-check: $(BUILD)/jam_lane/floorplan_check.txt
jam_top-floorplan-check: $(BUILD)/jam_top/floorplan_check.txt
jam_top-floorplan-stage-check: $(BUILD)/jam_top/floorplan_stage_check.txt
$(BUILD)/jam_top/floorplan_stage_check.txt: $(BUILD)/jam_top/floorplan.def

# For CI: the lane's latest placed DEF, which must exist, and the top's
# detailed placement where there is one. Nothing is built.
floorplan-check:
	@lane=$$(ls -t $(BUILD)/jam_lane/place_detail.def $(BUILD)/jam_lane/place_global.def 2>/dev/null | head -1); \
	if [ -z "$$lane" ]; then echo "floorplan check: no placed DEF of jam_lane"; exit 1; fi; \
	$(PYTHON) scripts/floorplan_check.py $$lane | grep -v '^PASS'; status=$${PIPESTATUS[0]}; \
	if [ -f $(BUILD)/jam_top/place_detail.def ]; then \
	  $(PYTHON) scripts/floorplan_check.py --lef $(BUILD)/jam_lane/views/jam_lane.lef $(BUILD)/jam_top/place_detail.def | grep -v '^PASS'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	fi; \
	exit $$status

# SUPPLY FEED POINTS
# The bumps as points on the M9 straps, for the sign-off configuration.
jam_top-bumps: $(BUILD)/jam_top/place_detail.def
	@$(PYTHON) scripts/bump_points.py $<

# PICTURE
# The placed top for the documents, copied by hand when the floorplan changes.
jam_top-picture: $(BUILD)/jam_top/image.png scripts/png_shrink.py
	$(PYTHON) scripts/png_shrink.py $< doc/img/jam_top_placed.png 2

# CLOCK TRUNK, TREES, ROUTING AND FINISH
# The top builds its trunk, the trees below the gates and the delay chains
# that balance them at SS in one stage (clock), repairs timing behind them in
# both modes at SS and FF (cts), and then takes the shared routing and finish
# stages with its own routing settings. Its stages run on six threads.
$(BUILD)/jam_top/%: private THREADS = 6

TOP_LANE_VIEWS = $(BUILD)/jam_top/lane_views
top_late_scripts = flow/common/load_scenes.tcl flow/common/report.tcl tools/pnr_hooks.tcl \
  flow/top/settings.tcl flow/top/routing.tcl $(SDC_FUNC_jam_top) $(SDC_SHIFT_jam_top) \
  $(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_SS.lib $(LANE_VIEWS)/jam_lane_FF.lib

$(BUILD)/jam_top/clock.sha: $(BUILD)/jam_top/place_detail.odb flow/top/clock.tcl flow/top/trunk.tcl \
  flow/top/balance.tcl flow/top/routing.tcl $(call stage_scripts,jam_top) $(SDC_FUNC_jam_top) \
  $(LANE_VIEWS)/jam_lane_SS.lib
$(BUILD)/jam_top/cts.sha: $(BUILD)/jam_top/clock.odb flow/top/cts.tcl $(top_late_scripts)
$(BUILD)/jam_top/route_global.sha: $(BUILD)/jam_top/cts.odb flow/common/route_global.tcl $(top_late_scripts)
$(BUILD)/jam_top/route_detail.sha: $(BUILD)/jam_top/route_global.odb flow/common/route_detail.tcl $(top_late_scripts)
$(BUILD)/jam_top/eco_extract.sha: $(BUILD)/jam_top/route_detail.odb flow/top/eco_extract.tcl $(top_late_scripts)
$(BUILD)/jam_top/eco.sha: $(BUILD)/jam_top/route_detail.odb $(BUILD)/jam_top/eco_extract.spef flow/top/eco.tcl $(top_late_scripts)
$(BUILD)/jam_top/final.sha: $(BUILD)/jam_top/eco.odb flow/common/finish.tcl $(top_late_scripts)

$(BUILD)/jam_top/clock.odb $(BUILD)/jam_top/clock.def: private STAGE_INPUT = $(BUILD)/jam_top/place_detail.odb
$(BUILD)/jam_top/clock.odb $(BUILD)/jam_top/clock.def: private STAGE_SCRIPT = flow/top/clock.tcl
$(BUILD)/jam_top/cts.odb $(BUILD)/jam_top/cts.def: private STAGE_INPUT = $(BUILD)/jam_top/clock.odb
$(BUILD)/jam_top/cts.odb $(BUILD)/jam_top/cts.def: private STAGE_SCRIPT = flow/top/cts.tcl
$(BUILD)/jam_top/route_global.odb $(BUILD)/jam_top/route_global.def: private STAGE_INPUT = $(BUILD)/jam_top/cts.odb
$(BUILD)/jam_top/route_detail.odb $(BUILD)/jam_top/route_detail.def: private STAGE_INPUT = $(BUILD)/jam_top/route_global.odb
# ECO: the detailed route's parasitics in a session of their own, then hold
# delay at the lanes' inputs on the routed database (flow/top/eco.tcl).
$(BUILD)/jam_top/eco_extract.spef: $(BUILD)/%.spef: $(BUILD)/%.sha
	$(run_stage)
$(BUILD)/jam_top/eco_extract.spef: private STAGE_INPUT = $(BUILD)/jam_top/route_detail.odb
$(BUILD)/jam_top/eco_extract.spef: private STAGE_SCRIPT = flow/top/eco_extract.tcl
$(BUILD)/jam_top/eco.odb $(BUILD)/jam_top/eco.def: private STAGE_INPUT = $(BUILD)/jam_top/route_detail.odb
$(BUILD)/jam_top/eco.odb $(BUILD)/jam_top/eco.def: private STAGE_SCRIPT = flow/top/eco.tcl
$(BUILD)/jam_top/final.odb $(BUILD)/jam_top/final.def: private STAGE_INPUT = $(BUILD)/jam_top/eco.odb
$(BUILD)/jam_top/final.odb $(BUILD)/jam_top/final.def: private STAGE_SCRIPT = flow/common/finish.tcl
$(BUILD)/jam_top/final.v $(BUILD)/jam_top/final.spef: $(BUILD)/jam_top/final.odb ;

# The stages that time SS and FF together find the lane's FF view by the name
# of its SS view with the corner in place of SS, spelt either way.
$(foreach stage,cts route_global route_detail eco final,$(eval \
$(BUILD)/jam_top/$(stage).odb $(BUILD)/jam_top/$(stage).def: private MACRO_LIBS_jam_top = $(FAKERAM_LIB) $(TOP_LANE_VIEWS)/jam_lane_SS.lib))
$(BUILD)/jam_top/eco_extract.spef: private MACRO_LIBS_jam_top = $(FAKERAM_LIB) $(TOP_LANE_VIEWS)/jam_lane_SS.lib
$(BUILD)/jam_top/cts.sha $(BUILD)/jam_top/route_global.sha $(BUILD)/jam_top/route_detail.sha \
  $(BUILD)/jam_top/eco_extract.sha $(BUILD)/jam_top/eco.sha \
  $(BUILD)/jam_top/final.sha: | $(TOP_LANE_VIEWS)/jam_lane_SS.lib
$(TOP_LANE_VIEWS)/jam_lane_SS.lib: FORCE
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  ln -sf $(abspath $(LANE_VIEWS))/jam_lane_$$corner.lib $(@D)/jam_lane_$$corner.lib; \
	  ln -sf $(abspath $(LANE_VIEWS))/jam_lane_$$corner.lib $(@D)/jam_lane$$corner.lib; \
	done

# GDS: the final DEF with the kit's cells and the lanes' own GDS
LANE_GDS ?= $(BUILD)/jam_lane/final.gds
$(BUILD)/jam_top/final.gds: $(BUILD)/jam_top/final.def flow/top/gds.py $(LANE_GDS)
	$(KLAYOUT) -zz -r flow/top/gds.py -rd design=$(BUILD)/jam_top/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd lefs='$(MACRO_LEFS_jam_top)' -rd blocks='$(LANE_GDS)' \
	  > $(BUILD)/jam_top/logs/gds.log 2>&1 || { tail -20 $(BUILD)/jam_top/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/jam_top/logs/gds.log

.PHONY: jam_top-clock jam_top-cts jam_top-route_global jam_top-route_detail jam_top-eco jam_top-final jam_top-gds
jam_top-clock: $(BUILD)/jam_top/clock.odb
jam_top-cts: $(BUILD)/jam_top/cts.odb
jam_top-route_global: $(BUILD)/jam_top/route_global.odb
jam_top-route_detail: $(BUILD)/jam_top/route_detail.odb
jam_top-eco: $(BUILD)/jam_top/eco.odb
jam_top-final: $(BUILD)/jam_top/final.odb
jam_top-gds: $(BUILD)/jam_top/final.gds

# BUFFER COUNT
# The routed top's cells by the step that added them, and the hold, long-wire
# and setup buffers by bus. The database is no prerequisite, so the count
# never starts the flow. BUFFER_COUNT_DB may name another build's database.
BUFFER_COUNT_DB ?= $(BUILD)/jam_top/final.odb

.PHONY: jam_top-buffer-count
jam_top-buffer-count: scripts/count_buffers.tcl
	@mkdir -p $(BUILD)/jam_top/logs; rm -f $(BUILD)/jam_top/buffer_count.txt
	BUFFER_COUNT_DB=$(BUFFER_COUNT_DB) BUFFER_COUNT_OUT=$(BUILD)/jam_top/buffer_count.txt \
	  $(PNR) -no_init -no_splash -exit -threads 1 scripts/count_buffers.tcl \
	  > $(BUILD)/jam_top/logs/buffer_count.log 2>&1 || { tail -5 $(BUILD)/jam_top/logs/buffer_count.log; exit 1; }
	@cat $(BUILD)/jam_top/buffer_count.txt

# CLOCK REPORT
# Trunk arrival, insertion, skew and enable slack of each gate, the clock
# figures and the balance below the gates, at SS and FF in both modes. The
# lanes are timed flat from their routed netlist and parasitics once both
# exist, and by their timing view until then. Exits 1 on any miss.
CLOCK_REPORT_STAGE ?= final
CLOCK_REPORT_DIR = $(BUILD)/jam_top/clock_report
clock_report_flat = $(and $(wildcard $(BUILD)/jam_lane/final.v),$(wildcard $(BUILD)/jam_lane/final.spef),$(wildcard $(BUILD)/jam_top/final.v),$(filter final,$(CLOCK_REPORT_STAGE)))

.PHONY: jam_top-clock-report
jam_top-clock-report: $(BUILD)/jam_top/$(CLOCK_REPORT_STAGE).odb scripts/clock_report.tcl
	@rm -rf $(CLOCK_REPORT_DIR); mkdir -p $(CLOCK_REPORT_DIR)
	@for session in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUT=$(CLOCK_REPORT_DIR)/$$session.txt \
	  CLOCK_REPORT_SDC=sdc/jam_top_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS='$(MACRO_LEFS_jam_top)' FAKERAM_LIB=$(FAKERAM_LIB) LANE_VIEWS=$(LANE_VIEWS) \
	  TOP_DB=$(BUILD)/jam_top/$(CLOCK_REPORT_STAGE).odb \
	  TOP_SPEF=$(if $(filter final,$(CLOCK_REPORT_STAGE)),$(wildcard $(BUILD)/jam_top/final.spef)) \
	  TOP_NETLIST=$(if $(clock_report_flat),$(BUILD)/jam_top/final.v) \
	  LANE_NETLIST=$(if $(clock_report_flat),$(BUILD)/jam_lane/final.v) \
	  LANE_SPEF=$(if $(clock_report_flat),$(BUILD)/jam_lane/final.spef) \
	  $(PNR) -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl \
	    > $(CLOCK_REPORT_DIR)/$$session.log 2>&1 || { tail -5 $(CLOCK_REPORT_DIR)/$$session.log; }; \
	done
	@set -o pipefail; tclsh scripts/clock_report.tcl summary $(CLOCK_REPORT_DIR) | tee $(CLOCK_REPORT_DIR)/summary.txt

# FLAT TIMING
# Setup and hold of the routed top with the eight lanes read flat from the
# lane's routed netlist and parasitics, at SS and FF in both modes, held to
# zero slack. Each session loads one corner, because with both loaded the fast
# views take the slow delays. The functional mode adds the crossings inside the
# lanes, which the top's own constraints leave to the lane. The routed files are
# no prerequisites, so the check never starts the flow, and a session that
# misses one fails. The two modes of a corner run side by side. Exits 1 on any
# miss.
FLAT_TIMING_DIR = $(BUILD)/jam_top/flat_timing
FLAT_TIMING_THREADS = 4
FLAT_TIMING_SDC_func = $(SDC_FUNC_jam_top) sdc/jam_top_flat_func.sdc
FLAT_TIMING_SDC_shift = $(SDC_SHIFT_jam_top)

.PHONY: jam_top-flat-timing
jam_top-flat-timing: scripts/flat_timing.tcl
	@rm -rf $(FLAT_TIMING_DIR); mkdir -p $(FLAT_TIMING_DIR)
	@for corner in SS FF; do \
	  for mode in func shift; do \
	    session=$${mode}_$$corner; \
	    if [ $$mode = func ]; then sdc='$(FLAT_TIMING_SDC_func)'; else sdc='$(FLAT_TIMING_SDC_shift)'; fi; \
	    FLAT_TIMING_MODE=$$mode FLAT_TIMING_CORNER=$$corner FLAT_TIMING_OUT=$(FLAT_TIMING_DIR)/$$session.txt \
	    FLAT_TIMING_SDC="$$sdc" PLATFORM_DIR=$(PLATFORM_DIR) \
	    FAKERAM_LEF=$(FAKERAM_LEF) FAKERAM_LIB=$(FAKERAM_LIB) \
	    TOP_NETLIST=$(BUILD)/jam_top/final.v TOP_SPEF=$(BUILD)/jam_top/final.spef \
	    LANE_NETLIST=$(BUILD)/jam_lane/final.v LANE_SPEF=$(BUILD)/jam_lane/final.spef \
	    $(PNR) -no_init -no_splash -exit -threads $(FLAT_TIMING_THREADS) scripts/flat_timing.tcl \
	      > $(FLAT_TIMING_DIR)/$$session.log 2>&1 || { tail -5 $(FLAT_TIMING_DIR)/$$session.log; } & \
	  done; \
	  wait; \
	done
	@set -o pipefail; tclsh scripts/flat_timing.tcl summary $(FLAT_TIMING_DIR) | tee $(FLAT_TIMING_DIR)/summary.txt

# ROUTED PICTURE
# The routed top for the documents, with its clock nets, copied by hand.
$(BUILD)/jam_top/routed.sha: $(BUILD)/jam_top/final.def flow/top/image_routed.tcl
$(BUILD)/jam_top/routed.sha: private STAMP_SETTINGS = $(IMAGE_WIDTH)
$(BUILD)/jam_top/routed.png: private IMAGE_DEF = $(BUILD)/jam_top/final.def
$(BUILD)/jam_top/routed.png: private IMAGE_LEFS = $(MACRO_LEFS_jam_top)
$(BUILD)/jam_top/routed.png: private IMAGE_SCRIPT = flow/top/image_routed.tcl
$(BUILD)/jam_top/routed_small.png: $(BUILD)/jam_top/routed.png scripts/png_shrink.py
	$(PYTHON) scripts/png_shrink.py $< $@ 4

.PHONY: jam_top-routed-picture
jam_top-routed-picture: $(BUILD)/jam_top/routed_small.png
	cp $< doc/img/jam_top_routed.png

# OWN CHECKS OF THE TOP
# The routed top with its eight lanes as the lane's routed netlist, the SRAMs
# by their model and the kit's cells from Liberty, as for the lane. The
# conversion skips cells that Liberty describes by a state table, which are the
# clock gates, so these get models of their own from the same files. The routed
# netlists and logs are no prerequisites, so the checks never start the flow.
TOP_SIM      := $(BUILD)/jam_top/sim
TOP_NETLIST  ?= $(BUILD)/jam_top/final.v
TOP_SIM_LIMIT ?= 15m
top_sim_files = $(TOP_SIM)/cells.v tb/models/fakeram_256x128.v $(LANE_NETLIST) $(TOP_NETLIST)

$(TOP_SIM)/cells.v: scripts/clock_gate_models.py flow/top.mk
	@mkdir -p $(@D)
	$(YOSYS) -q -p '$(foreach lib,$(LANE_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	$(PYTHON) scripts/clock_gate_models.py $@.gates $(LANE_CELL_LIBS)
	@cat $@.gates >> $@.new; rm -f $@.gates; mv $@.new $@

# $(call top_sim,NAME,PLUSARGS): one bench of tests/top, logged to TOP_SIM/NAME.log
define top_sim
	@for file in $(LANE_NETLIST) $(TOP_NETLIST); do \
	  [ -f $$file ] || { echo "$(1): no $$file"; exit 1; }; \
	done
	@printf '%s\n' $(top_sim_files) tests/top/$(1)_tb.sv > $(TOP_SIM)/$(1).f
	@start=$$(date +%s); \
	timeout $(TOP_SIM_LIMIT) $(call sim_four_state,$(1)_tb,$(TOP_SIM)/$(1).f,$(2),$(TOP_SIM)/cache) \
	  > $(TOP_SIM)/$(1).log 2>&1; echo $$? > $(TOP_SIM)/$(1).status; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(TOP_SIM)/$(1).status)"
endef

# Scan shift: the top's eight chains (scan_out 0 to 7) and the four of each
# lane N (scan_out 8+4N to 11+4N), each of the length that its stitch reported.
TOP_STITCH_LOG  = $(BUILD)/jam_top/logs/place_global.log
LANE_STITCH_LOG = $(BUILD)/jam_lane/logs/place_global.log
# A lane's port chain follows its MAC slices in the top's chain of the same
# number, so the two lengths add.
top_chain_lengths = $(shell awk '/^scan: chain [0-9]+ has [0-9]+ flops/ { \
  if (FILENAME == ARGV[1]) length_of[$$3] += $$5; \
  else for (lane = 0; lane < 8; lane++) length_of[8 + 4 * lane + $$3] += $$5 } \
  END { for (chain in length_of) print "+length" chain "=" length_of[chain] }' \
  $(TOP_STITCH_LOG) $(LANE_STITCH_LOG))

.PHONY: jam_top-scan-flush jam_top-reset-check
jam_top-scan-flush: $(TOP_SIM)/cells.v tests/top/scan_flush_tb.sv
	$(call top_sim,scan_flush,$(top_chain_lengths))
	@grep -E '^(chain|SCAN)' $(TOP_SIM)/scan_flush.log || tail -20 $(TOP_SIM)/scan_flush.log
	@grep -q '^SCAN PASS' $(TOP_SIM)/scan_flush.log && [ $$(cat $(TOP_SIM)/scan_flush.status) -eq 0 ]

# Reset from an unknown start: every control output known, in four states.
jam_top-reset-check: $(TOP_SIM)/cells.v tests/top/reset_tb.sv
	$(call top_sim,reset,)
	@grep -E '^ *(RESET|known|ctl_clk_out)' $(TOP_SIM)/reset.log || tail -20 $(TOP_SIM)/reset.log
	@grep -q '^RESET PASS' $(TOP_SIM)/reset.log && [ $$(cat $(TOP_SIM)/reset.status) -eq 0 ]
