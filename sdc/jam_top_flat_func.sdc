# Times in ps (ASAP7 Liberty units)
# Read after jam_top_func.sdc only where the lanes are timed flat from their
# netlist. The top's own constraints see each lane as a macro, so the
# crossings inside a lane are bounded here as the lane's constraints bound
# them, with port_clk_N in place of the lane's port_clk.

set port_clocks [get_clocks port_clk_*]

# LANE RESETS
# The port side's reset synchronizer is also held by the core side's copy of
# the port reset, which is asynchronous at the port side's stages.
set core_port_reset [get_cells -hierarchical *u_port_rst_core*reset_stage2*]
set port_reset_stages [get_cells -hierarchical *u_port_rst_port*reset_stage*]
set_max_delay 1000.0 -ignore_clock_latency -from $core_port_reset -to $port_reset_stages
set_false_path -hold -from $core_port_reset -to $port_reset_stages

# LANE CLOCK CROSSINGS
# Gray pointers and level flags from the core side enter the port side only
# at a synchronizer's first stage. The top's constraints bound the other
# direction for every first stage.
set lane_first_stage_inputs [get_pins u_lane*/*sync_stage1*/D]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_first_stage_inputs
set_false_path -hold -from [get_clocks core_clk] -to $lane_first_stage_inputs

# FIFO storage is read by the other domain only after its write pointer has
# passed the synchronizer, two destination cycles after the write.
set ingress_storage [get_cells -hierarchical *u_ingress*storage*]
set egress_storage [get_cells -hierarchical *u_egress*storage*]
set_max_delay 1000.0 -ignore_clock_latency -from $ingress_storage -to [get_clocks core_clk]
set_max_delay 1000.0 -ignore_clock_latency -from $egress_storage -to $port_clocks
set_false_path -hold -from $ingress_storage -to [get_clocks core_clk]
set_false_path -hold -from $egress_storage -to $port_clocks
