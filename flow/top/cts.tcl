source flow/common/load_scenes.tcl

# The trunk and the delay chains are set by hand, so the repairs leave them.
set_dont_touch [get_cells {clk_trunk_* clk_*_pad clk_*_delay_*}]

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_modes_after_tree
report_clock_skew > $reports/cts_skew_before_repair.txt

# REPAIR
# Hold is repaired over both corners and both modes at once, so the buffers
# on scan paths also keep FF hold of the functional mode.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
stage_report
write_stage
