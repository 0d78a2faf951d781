# TESTBENCH
# bench-verilator builds the bench once and runs every case; bench-sim runs them
# through the four-state simulator. A run passes when its output holds BENCH PASS
# and no BENCH FAIL.
include tools/sim.mk

TB_DIR      := $(BUILD)/tb
TB_TOP      := jam_tb
TB_PERIOD   := 1.0
TB_SOURCES  := tb/jam_tb_if.sv tb/jam_frame_pkg.sv tb/jam_model_pkg.sv tb/jam_check_pkg.sv \
               tb/jam_bench_pkg.sv tb/jam_tb_port.sv tb/jam_tb.sv
TB_RUNS     := workload rules crc registers enable delay backpressure reset_core reset_ctl reset_port

# The RTL list comes from the design description once it exists
TB_DESIGN   := $(firstword $(wildcard design.json designs/jam_top.json))
ifneq ($(TB_DESIGN),)
TB_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TB_DESIGN)'))['files']))")
else
TB_RTL      := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.v))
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
	  start=$$(date +%s.%N); \
	  $(call sim_verilator_run,$(TB_TOP),$(TB_DIR)/verilator,+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    status=1; printf '%-14s FAIL %6.1f s  %s\n' $$run $$seconds $$log; \
	  else printf '%-14s pass %6.1f s\n' $$run $$seconds; fi; \
	done; exit $$status

bench-sim: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/sim
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/sim/$$run.log; \
	  $(call sim_poppy_run,$(TB_TOP),$<,+test=$$run +period_ns=$(TB_PERIOD),$(TB_DIR)/sim/cache) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    status=1; printf '%-14s FAIL  %s\n' $$run $$log; \
	  else printf '%-14s pass\n' $$run; fi; \
	done; exit $$status
