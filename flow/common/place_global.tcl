source flow/common/load.tcl

# FIRST PLACEMENT
# The chains are stitched by place, so the cells are placed once without them.
global_placement -timing_driven -density $place_density

# SCAN
source scripts/scan_stitch.tcl

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# BUFFERS
# Every port gets a buffer, and long and wide nets (scan_en among them) get
# trees by their slew, capacitance and fanout limits.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
lassign [fanout_tree [[[ord::get_db_block] findBTerm scan_en] getNet]] pins cells
puts "scan: scan_en reaches $pins pins through $cells buffers and inverters"

if {[file exists $level_dir/post_place_global.tcl]} {
  source $level_dir/post_place_global.tcl
}

estimate_parasitics -placement
stage_report
write_stage
write_verilog -remove_cells $tap_cell $results/$stage.v
