# Times in ps, loads in fF (ASAP7 Liberty units)
source /opt/signoff/sdc.tcl

# MODE
# scan_mode low selects the functional clocks at every clock select; scan_en
# low deselects every scan input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name core_clk -period 1000.0 [get_ports core_clk]

# ctl_clk is the core clock's first pulse of every two, passed by its clock
# gate at the trunk root (rises at edge 1, falls at edge 2, rises again at
# edge 5 of core_clk).
set ctl_gate [get_pins -of_objects [get_cells -hierarchical *u_ctl_icg*] -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} $ctl_gate

# The fabric receives ctl_clk from ctl_clk_out; the register ports are
# budgeted against ctl_clk's mean arrival at the registers.
create_generated_clock -name ctl_clk_out -source $ctl_gate -divide_by 1 [get_ports ctl_clk_out]

set port_clocks {}
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name port_clk_$lane -period 1241.08 [get_ports port_clk_$lane]
  lappend port_clocks port_clk_$lane
}

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 60.0 [get_clocks ctl_clk]
set_clock_uncertainty -setup 37.23 [get_clocks $port_clocks]
set_clock_uncertainty -hold 8.0 [get_clocks [concat core_clk ctl_clk $port_clocks]]

# Each port clock comes from its own lane's SerDes and has no phase relation to
# the core family or to the other port clocks. Paths stay visible to the timer
# so that each crossing below keeps its bound.
set clock_groups [list -group [get_clocks {core_clk ctl_clk}]]
foreach clock $port_clocks {
  lappend clock_groups -group [get_clocks $clock]
}
set_clock_groups -asynchronous -allow_paths {*}$clock_groups

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macro has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# MAC INTERFACES
# The MACs sit beside the block, so their budgets are short.
foreach lane {0 1 2 3 4 5 6 7} {
  set mac_inputs [get_ports [list rx${lane}_tdata* rx${lane}_tkeep* rx${lane}_tlast rx${lane}_tuser rx${lane}_tvalid tx${lane}_tready]]
  set mac_outputs [get_ports [list rx${lane}_tready tx${lane}_tdata* tx${lane}_tkeep* tx${lane}_tlast tx${lane}_tuser tx${lane}_tvalid]]
  set port_outside [at_mean_arrival port_clk_$lane]
  set_input_delay {*}$port_outside -max 560.0 $mac_inputs
  set_input_delay {*}$port_outside -min 0.0 $mac_inputs
  set_output_delay {*}$port_outside -max 500.0 $mac_outputs
  set_output_delay {*}$port_outside -min 0.0 $mac_outputs
}

# REGISTER INTERFACE
# The AXI4-Lite fabric is across the die and runs on ctl_clk.
set axi_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set ctl_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_outside -max 1000.0 $axi_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctl_outside -max 900.0 $axi_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axi_outputs

# RESETS
# The raw resets are asynchronous and reach only reset synchronizers, in the
# top and inside each lane.
set reset_stages [get_cells -hierarchical *reset_stage*]
set reset_ports [get_ports {core_rst_n ctl_rst_n port_rst_n_*}]
set lane_reset_pins [get_pins {u_lane*/core_rst_n u_lane*/port_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports -to [concat $reset_stages $lane_reset_pins]
set_false_path -hold -from $reset_ports -to [concat $reset_stages $lane_reset_pins]

# CLOCK CROSSINGS
# Each lane's data-waiting flag leaves a port-domain flop and enters the core
# domain only at the wake synchronizer's first stage.
set first_stage_inputs [get_pins -hierarchical *sync_stage1*/D]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks $port_clocks] -to $first_stage_inputs
set_false_path -hold -from [get_clocks $port_clocks] -to $first_stage_inputs

# SCAN PORTS
# The tester uses the chains in the shift mode alone, where they are timed on
# scan_clk. Here scan_en is low and no chain data is used, so the scan ports
# are held to 100 ps outside the top, on each chain's own clock, only so that
# none is left unconstrained. Bits 7:0 are the top's chains; lane N's chains
# are bits 8+4N to 11+4N, the last on its port tree.
set core_outside [at_mean_arrival core_clk]
set core_chains {0 1 2 3 4 5 6 7}
foreach lane {0 1 2 3 4 5 6 7} {
  set base [expr {8 + 4 * $lane}]
  lappend core_chains $base [expr {$base + 1}] [expr {$base + 2}]
  set port_chain [expr {$base + 3}]
  set port_outside [at_mean_arrival port_clk_$lane]
  set_input_delay {*}$port_outside -max 100.0 [get_ports "scan_in\[$port_chain\]"]
  set_input_delay {*}$port_outside -min 0.0 [get_ports "scan_in\[$port_chain\]"]
  set_output_delay {*}$port_outside -max 100.0 [get_ports "scan_out\[$port_chain\]"]
  set_output_delay {*}$port_outside -min 0.0 [get_ports "scan_out\[$port_chain\]"]
}
foreach chain $core_chains {
  set_input_delay {*}$core_outside -max 100.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 100.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
