# SIMULATORS
# Command lines of the two simulators that run the testbench. A caller gives
# the top, a file list and the plusargs; everything tool-specific stays here.
VERILATOR       ?= verilator
POPPY           ?= poppy
SIM_TIMESCALE   := 1ns/1ps
SIM_BUILD_JOBS  ?= 4

VERILATOR_FLAGS := --binary --timing --timescale $(SIM_TIMESCALE) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

POPPY_FLAGS     := --timescale $(SIM_TIMESCALE) --threads 1 --build-threads $(SIM_BUILD_JOBS) --seed 1

# $(call sim_verilator_build,TOP,FILE_LIST,OBJ_DIR): compile once into OBJ_DIR/VTOP
sim_verilator_build = $(VERILATOR) $(VERILATOR_FLAGS) -j $(SIM_BUILD_JOBS) --top-module $(1) -Mdir $(3) -f $(2)

# $(call sim_verilator_run,TOP,OBJ_DIR,PLUSARGS): one run of the compiled bench
sim_verilator_run = $(2)/V$(1) $(3)

# $(call sim_four_state_run,TOP,FILE_LIST,PLUSARGS,CACHE_DIR): four-state compile and run in one step
sim_four_state_run = $(POPPY) sim $(POPPY_FLAGS) --cache $(4) --top $(1) -f $(2) $(3)
