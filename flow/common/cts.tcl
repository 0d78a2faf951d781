source flow/common/load_scenes.tcl

# CLOCK ENTRY
# Each clock port's single load (the lane's clock select) is moved beside its
# pin, so that the tree starts there and not where the scan controls pulled it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads [[$bterm getNet] getITerms]
    if {$bterm eq "NULL" || [llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts "clock entry: [$inst getName] moved beside [$bterm getName]"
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
