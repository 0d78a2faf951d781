source flow/common/load.tcl

# TRUNK
source $level_dir/routing.tcl
source $level_dir/trunk.tcl

# TREES BELOW THE GATES
# The shift mode's scan_clk is timed here through a clock of the same source,
# which stops at the selects, since this session holds the functional mode.
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# BALANCE
source $level_dir/balance.tcl
detailed_placement
check_placement -verbose

# The trunk and the delay chains are set by hand, so the repairs leave them.
set_dont_touch [lmap inst $clock_cells {$inst getName}]

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.txt
report_clock_latency -include_internal_latency > $reports/clock_latency.txt
stage_report
write_stage
