# Times in ps, loads in fF (ASAP7 Liberty units)
source /opt/signoff/sdc.tcl

# MODE
# scan_mode high selects scan_clk at every clock select, opens every regional
# gate and holds the synchronized resets inactive; scan_en high shifts.
# With scan_en high the MAC slices' capture registers take their scan select's
# SI, so the rx MAC inputs reach no register in this mode; their capture
# through D is the functional path, timed in the functional mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Each lane's port select passes scan_clk to that lane's port tree, which
# clocks the lane's port registers and its MAC slices. The clock is named
# there so that the lane's MAC ports and port chain count their budgets from
# the registers they face, as port_clk_N does in the functional mode; the
# core registers' mean lies some 150 ps later, behind the trunk.
set port_shift_clocks {}
foreach select [get_cells -hierarchical *port_clk_mux*u_select] {
  regexp {g_port_clk\W*(\d)} [get_full_name $select] -> lane
  create_generated_clock -name port_shift_$lane -source [get_ports scan_clk] -divide_by 1 \
    [get_pins -of_objects $select -filter "direction == output"]
  lappend port_shift_clocks port_shift_$lane
}
set_clock_uncertainty -setup 300.0 [get_clocks $port_shift_clocks]
set_clock_uncertainty -hold 8.0 [get_clocks $port_shift_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# TESTER INTERFACE
# The tester drives and samples every port on scan_clk while it shifts. The
# MAC ports and the port chain of lane N count from port_shift_N, the others
# from scan_clk at the core registers.
set lane_ports [dict create]
foreach lane {0 1 2 3 4 5 6 7} {
  set chain [expr {11 + 4 * $lane}]
  dict set lane_ports $lane inputs [get_ports [list rx${lane}_tdata* rx${lane}_tkeep* rx${lane}_tlast rx${lane}_tuser rx${lane}_tvalid tx${lane}_tready "scan_in\[$chain\]"]]
  dict set lane_ports $lane outputs [get_ports [list rx${lane}_tready tx${lane}_tdata* tx${lane}_tkeep* tx${lane}_tlast tx${lane}_tuser tx${lane}_tvalid "scan_out\[$chain\]"]]
}
set lane_port_names {}
dict for {lane ports} $lane_ports {
  foreach port [concat [dict get $ports inputs] [dict get $ports outputs]] {
    lappend lane_port_names [get_full_name $port]
  }
}
set lane_port_names [lsort $lane_port_names]
set tester_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match {port_clk_*} $name] && ![string match {port_rst_n_*} $name]
      && $name ni {scan_clk core_clk scan_mode scan_en core_rst_n ctl_rst_n}
      && [lsearch -sorted -exact $lane_port_names $name] < 0} {
    lappend tester_inputs $port
  }
}
set tester_outputs [lmap port [all_outputs] {expr {[lsearch -sorted -exact $lane_port_names [get_full_name $port]] < 0 ? $port : [continue]}}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0 $tester_outputs
dict for {lane ports} $lane_ports {
  set port_outside [at_mean_arrival port_shift_$lane]
  set_input_delay {*}$port_outside -max 2000.0 [dict get $ports inputs]
  set_input_delay {*}$port_outside -min 0.0 [dict get $ports inputs]
  set_output_delay {*}$port_outside -max 2000.0 [dict get $ports outputs]
  set_output_delay {*}$port_outside -min 0.0 [dict get $ports outputs]
}

# RESETS
# The raw resets still reach the reset synchronizers, whose outputs scan_mode
# holds inactive.
set reset_stages [get_cells -hierarchical *reset_stage*]
set reset_ports [get_ports {core_rst_n ctl_rst_n port_rst_n_*}]
set lane_reset_pins [get_pins {u_lane*/core_rst_n u_lane*/port_rst_n}]
set_max_delay 10000.0 -ignore_clock_latency -from $reset_ports -to [concat $reset_stages $lane_reset_pins]
set_false_path -hold -from $reset_ports -to [concat $reset_stages $lane_reset_pins]
