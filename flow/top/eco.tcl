source flow/common/load_scenes.tcl

# ECO: HOLD AT THE LANES' INPUTS
# The routed top, timed with the extraction of its detailed route in every
# scene, gets hold delay at each lane input whose hold slack at FF lies under
# eco_hold_margin. Sign-off's extraction puts the lanes' clock gates about
# 12 ps later at FF than the flow's does, and its data about 5 ps earlier, so
# a lane input that the flow meets by less than that margin misses in
# sign-off (release-1: u_regs.mgmt_we into lane 5, +4.9 ps in the flow and
# -12.0 ps in sign-off). Each delay stage is one hold buffer placed beside
# the lane pin, and a stage is added only while the pin's setup slack at SS
# keeps eco_setup_keep. The settings live here rather than in the level's
# routing settings, which every stage from the clock on reads.
set eco_hold_margin   20.0
set eco_setup_keep    40.0
set eco_max_stages    6
set eco_hold_buffer   BUFx2_ASAP7_75t_R
read_modes_after_tree
foreach mode {func shift} {
  foreach corner $scene_corners {
    read_spef -corner ${mode}_$corner $results/eco_extract.spef
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold slack (min over both modes) at FF and setup slack (min over both
# modes) at SS of one lane input pin, in ps; a pin that no path reaches
# reads a large number.
proc pin_slacks {pin} {
  set hold 1e9
  set setup 1e9
  foreach mode {func shift} {
    foreach path [find_timing_paths -path_delay min -scenes ${mode}_FF -to $pin -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay max -scenes ${mode}_SS -to $pin -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
  }
  return [list $hold $setup]
}

# The lane inputs that miss the margin at FF, from a report of every lane
# input's worst hold path in each FF scene.
set candidates {}
foreach mode {func shift} {
  foreach path [find_timing_paths -path_delay min -scenes ${mode}_FF -to [get_pins u_lane*/*] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $candidates $pin] < 0} {
      lappend candidates $pin
    }
  }
}
puts "eco: [llength $candidates] lane inputs under $eco_hold_margin ps of hold slack at FF"

# ECO: HOLD AT THE TOP'S OWN REGISTERS
# The flow's own repair times the FF scenes without parasitics, and left
# chain hops between the statistics' register stores 1.4 ps short of hold at
# FF in sign-off. The top's register inputs under eco_top_hold_margin in this
# extraction get the same treatment, to that smaller margin. The registers
# beside each lane gate take their clock from the gate's trunk net, which
# sign-off puts later at FF as it does the gates, and keep the lane inputs'
# margin: u_regs.lane_enable[5] into lane 5's enable_seen met 5 ps here and
# missed by 0.6 ps in sign-off.
set eco_top_hold_margin 5.0
set eco_gate_pattern {u_clkctl.g_lane*}
set top_candidates 0
foreach mode {func shift} {
  foreach path [find_timing_paths -path_delay min -scenes ${mode}_FF -to [all_registers -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set margin [expr {[string match $eco_gate_pattern $pin] ? $eco_hold_margin : $eco_top_hold_margin}]
    if {![string match u_lane* $pin] && [get_property $path slack] < $margin && [lsearch -exact $candidates $pin] < 0} {
      lappend candidates $pin
      incr top_candidates
    }
  }
}
puts "eco: $top_candidates register inputs of the top under their margin of hold slack at FF"

global_route -start_incremental
set inserted 0
set touched {}
set report [open $reports/eco.txt w]
puts $report [format "%-40s %9s %9s %7s %9s %9s" pin hold_ps setup_ps stages hold_after setup_after]
foreach name [lsort $candidates] {
  set pin [get_pins $name]
  lassign [pin_slacks $pin] hold setup
  set hold_before $hold
  set setup_before $setup
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stages 0
  set margin [expr {[string match u_lane* $name] || [string match $eco_gate_pattern $name] ? $eco_hold_margin : $eco_top_hold_margin}]
  while {$hold < $margin && $setup > $eco_setup_keep && $stages < $eco_max_stages} {
    set net [$iterm getNet]
    lappend touched [$net getName]
    set buffer_name eco_hold_${inserted}
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name $buffer_name \
      -net_name eco_hold_net_${inserted} \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend touched eco_hold_net_${inserted}
    incr inserted
    incr stages
    lassign [pin_slacks $pin] hold setup
  }
  puts $report [format "%-40s %9.1f %9.1f %7d %9.1f %9.1f" $name $hold_before $setup_before $stages $hold $setup]
}
close $report
puts "eco: $inserted hold buffers inserted"

# PLACE AND ROUTE THE CHANGE
# The new cells are legalised beside their pins with every other cell held,
# and the wires of each net whose pins changed are taken off, so that the
# router draws them again from the incremental global route.
set moved {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

# Extraction drops the router's patches, so the database is saved first.
write_stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_report
