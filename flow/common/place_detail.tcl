source flow/common/load.tcl

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

if {[file exists $level_dir/post_place_detail.tcl]} {
  source $level_dir/post_place_detail.tcl
}

estimate_parasitics -placement
stage_report
write_stage
