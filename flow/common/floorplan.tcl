source flow/common/load.tcl

# FLOORPLAN
source $level_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
source $level_dir/pins.tcl

# GRID
source $level_dir/grid.tcl
pdngen

# SCAN
source scripts/scan_swap.tcl

if {[file exists $level_dir/post_floorplan.tcl]} {
  source $level_dir/post_floorplan.tcl
}

stage_report
write_stage
