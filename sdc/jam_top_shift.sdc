# Times in ps, loads in fF (ASAP7 Liberty units)
source /opt/signoff/sdc.tcl

# MODE
# scan_mode high selects scan_clk at every clock select, opens every regional
# gate and holds the synchronized resets inactive; scan_en high shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# TESTER INTERFACE
# The tester drives and samples every port on scan_clk while it shifts.
set tester_inputs {}
foreach port [all_inputs] {
  if {![string match {port_clk_*} [get_full_name $port]] && ![string match {port_rst_n_*} [get_full_name $port]]
      && [get_full_name $port] ni {scan_clk core_clk scan_mode scan_en core_rst_n ctl_rst_n}} {
    lappend tester_inputs $port
  }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# RESETS
# The raw resets still reach the reset synchronizers, whose outputs scan_mode
# holds inactive.
set reset_stages [get_cells -hierarchical *reset_stage*]
set reset_ports [get_ports {core_rst_n ctl_rst_n port_rst_n_*}]
set lane_reset_pins [get_pins {u_lane*/core_rst_n u_lane*/port_rst_n}]
set_max_delay 10000.0 -ignore_clock_latency -from $reset_ports -to [concat $reset_stages $lane_reset_pins]
set_false_path -hold -from $reset_ports -to [concat $reset_stages $lane_reset_pins]
