source flow/common/load_scenes.tcl

# START
# Detailed routing starts only from a global route that met timing or nearly
# did; a far miss is mended first on the cheaper estimate.
estimate_parasitics -global_routing
read_modes_after_tree
set start_slack [worst_slack -max]
if {$start_slack < $route_start_slack} {
  error "route: setup slack $start_slack ps at global route, below $route_start_slack ps"
}

# ROUTE
# Signal wires start on the level's lowest signal layer, never on M1, where
# they widen the cells' own M1 at their V0 cuts (V0.M1.AUX.3); M1 serves only
# to reach pins.
detailed_route -output_drc $reports/route_detail_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer -verbose 1

# ANTENNAS
check_antennas -report_file $reports/route_detail_antennas.txt

# Extraction drops the router's patches, so the database is saved first.
write_stage

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_skew > $reports/route_detail_skew.txt
stage_report
