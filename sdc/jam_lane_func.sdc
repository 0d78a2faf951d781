# Times in ps, loads in fF (ASAP7 Liberty units)
source /opt/signoff/sdc.tcl

# MODE
# scan_mode low releases the synchronized resets; scan_en low deselects every
# scan input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name port_clk -period 1241.08 [get_ports port_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 37.23 [get_clocks port_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk port_clk}]

# The port clock comes from the lane's SerDes and has no phase relation to the
# core clock. Paths stay visible to the timer so that each crossing below keeps
# its bound.
set_clock_groups -asynchronous -allow_paths \
  -group [get_clocks core_clk] \
  -group [get_clocks port_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# CORE INTERFACE
# The lane keeps 150 ps of the cycle on each side of its boundary and the top
# has the rest. Every input also arrives at least 40 ps after the clock, which
# the top's own flops and wiring guarantee and its hold repair keeps, so that
# the lane need not delay its first registers.
set core_inputs [get_ports {st_rdata* dly_phase dly_rd_data* dly_rd_valid dly_rd_last dly_rd_desc* dly_rd_ring dly_room_* dly_used_* dly_empty mgmt_req mgmt_we mgmt_index* mgmt_wdata* cfg_*}]
set core_outputs [get_ports {st_addr* st_ce st_we st_wdata* dly_wr_* dly_rd_ready mgmt_ack mgmt_rdata* mgmt_ready stat_*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 850.0 $core_inputs
set_input_delay {*}$core_outside -min 40.0 $core_inputs
set_output_delay {*}$core_outside -max 850.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# MAC INTERFACE
set mac_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid}]
set mac_outputs [get_ports {rx_tready rx_admit tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid rx_waiting}]
set port_outside [at_mean_arrival port_clk]
set_input_delay {*}$port_outside -max 1091.08 $mac_inputs
set_input_delay {*}$port_outside -min 40.0 $mac_inputs
set_output_delay {*}$port_outside -max 1091.08 $mac_outputs
set_output_delay {*}$port_outside -min 0.0 $mac_outputs

# tx_tready is the one input that meets logic before its flops: it loads the
# egress output register through a mux at each of about 150 bits. The MAC's
# 560 ps and 140 ps of top wiring leave the lane 541 ps of the port period.
set_input_delay {*}$port_outside -max 700.0 [get_ports tx_tready]
set_input_delay {*}$port_outside -min 40.0 [get_ports tx_tready]

# RESETS
# The raw resets are asynchronous and reach only the reset synchronizers,
# which release them on each domain's own clock.
set reset_stages [get_cells -hierarchical *reset_stage*]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}] -to $reset_stages

# The port side's reset synchronizer is also held by the core side's copy of
# the port reset, so that the port side leaves a port reset only after the
# core side has. That copy is asynchronous at the port side's stages, like the
# raw reset, and is bounded the same way.
set core_port_reset [get_cells -hierarchical *u_port_rst_core*reset_stage2*]
set port_reset_stages [get_cells -hierarchical *u_port_rst_port*reset_stage*]
set_max_delay 1000.0 -ignore_clock_latency -from $core_port_reset -to $port_reset_stages
set_false_path -hold -from $core_port_reset -to $port_reset_stages

# CLOCK CROSSINGS
# Gray pointers and level flags enter the other domain only at the data input
# of a synchronizer's first stage. One core period bounds each so that a Gray
# code never shows two changes at once.
set first_stage_inputs [get_pins -hierarchical *sync_stage1*/D]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks port_clk] -to $first_stage_inputs
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stage_inputs
set_false_path -hold -from [get_clocks port_clk] -to $first_stage_inputs
set_false_path -hold -from [get_clocks core_clk] -to $first_stage_inputs

# FIFO storage is read by the other domain only after its write pointer has
# passed the synchronizer, two destination cycles after the write.
set ingress_storage [get_cells -hierarchical *u_ingress*storage*]
set egress_storage [get_cells -hierarchical *u_egress*storage*]
set_max_delay 1000.0 -ignore_clock_latency -from $ingress_storage -to [get_clocks core_clk]
set_max_delay 1000.0 -ignore_clock_latency -from $egress_storage -to [get_clocks port_clk]
set_false_path -hold -from $ingress_storage -to [get_clocks core_clk]
set_false_path -hold -from $egress_storage -to [get_clocks port_clk]

# SCAN PORTS
# The tester uses the chains in the shift mode alone, but their first scan
# inputs and last outputs are timed here too, on each chain's own clock, so
# that no scan input is left unchecked. Chains 0 to 2 are on the core tree and
# chain 3 on the port tree.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 500.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 40.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 500.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$port_outside -max 500.0 [get_ports {scan_in[3]}]
set_input_delay {*}$port_outside -min 40.0 [get_ports {scan_in[3]}]
set_output_delay {*}$port_outside -max 500.0 [get_ports {scan_out[3]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[3]}]
