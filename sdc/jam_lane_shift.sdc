# Times in ps, loads in fF (ASAP7 Liberty units)
source /opt/signoff/sdc.tcl

# MODE
# scan_mode high holds the synchronized resets inactive; scan_en high shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# The top selects scan_clk ahead of both clock pins, so in this mode one
# clock reaches the lane at both.
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# TESTER INTERFACE
# The tester drives and samples every port on scan_clk while it shifts. As in
# the functional mode, inputs arrive at least 40 ps after the clock.
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk port_clk scan_mode scan_en core_rst_n port_rst_n}} {
    lappend tester_inputs $port
  }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000.0 $tester_inputs
set_input_delay {*}$scan_outside -min 40.0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# RESETS
# The raw resets still reach the reset synchronizers, whose outputs scan_mode
# holds inactive.
set reset_stages [get_cells -hierarchical *reset_stage*]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}] -to $reset_stages
