source flow/common/load_scenes.tcl

# ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -global_routing
read_modes_after_tree

# REPAIR
# Repairs on the routed estimate move few cells, and the routes of those
# that move are mended in place.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_bare_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
check_antennas -report_file $reports/route_global_antennas.txt

estimate_parasitics -global_routing
report_clock_skew > $reports/route_global_skew.txt
stage_report
write_stage
write_guides $results/route_global.guide
