source flow/common/load_scenes.tcl

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
repair_clock_nets
detailed_placement

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_modes_after_tree
report_clock_skew > $reports/cts_skew_before_repair.txt

# REPAIR
# Hold is repaired over both corners and both modes at once, so the buffers
# on scan paths also keep FF hold of the functional mode.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
stage_report
write_stage
