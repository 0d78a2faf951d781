source flow/common/load_scenes.tcl

# CLOCK ENTRY
# Each clock port's single load (the lane's clock select) is moved to the
# middle of the registers it clocks. The pin's buffer, the stronger cell, then
# drives the way in, and the weak select drives only the tree's root beside
# it; left alone, the placer put the core select by the scan controls on the
# far edge.
set block [ord::get_db_block]
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads [[$bterm getNet] getITerms]
    if {$bterm eq "NULL" || [llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set x 0
    set y 0
    set count 0
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set box [[$block findInst [get_full_name $cell]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    puts "clock entry: [$inst getName] moved to the middle of $count registers of [get_full_name $clock]"
  }
}
detailed_placement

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
