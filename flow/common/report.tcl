proc clock_slacks {clock} {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  if {[llength $ends] == 0} {
    set first [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $first] > 0} {
      set worst [get_property [lindex $first 0] slack]
    }
  }
  return [list $worst $total [llength $ends]]
}

proc cell_summary {} {
  set counts [dict create L 0 R 0 SL 0]
  set area 0
  set cells 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr counts $tag
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list $cells [expr {double($area) / $dbu / $dbu}] $counts]
}

# One line a figure in reports/STAGE.summary, and the worst paths of each
# clock in reports/STAGE.paths.
proc stage_report {} {
  global reports stage level
  file mkdir $reports
  set out [open $reports/$stage.summary w]
  lassign [cell_summary] cells area counts
  puts $out "level $level"
  puts $out "stage $stage"
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $area]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $out [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "utilization %.3f" [expr {$core_area > 0 ? $area / $core_area : 0}]]
  foreach tag {L R SL} {
    puts $out [format "vt_%s %d %.1f%%" $tag [dict get $counts $tag] \
      [expr {$cells ? 100.0 * [dict get $counts $tag] / $cells : 0}]]
  }
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    lassign [clock_slacks $name] worst total failing
    puts $out [format "wns_%s %.1f" $name $worst]
    puts $out [format "tns_%s %.1f" $name $total]
    puts $out [format "failing_%s %d" $name $failing]
  }
  puts $out [format "wns %.1f" [worst_slack -max]]
  puts $out [format "tns %.1f" [total_negative_slack -max]]
  puts $out [format "hold_wns %.1f" [worst_slack -min]]
  close $out

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.paths
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold
  unit_report $reports/$stage.units
  puts [exec cat $reports/$stage.summary]
}

# Cells added by the stage join the supply nets before the database is saved.
proc write_stage {} {
  global results stage
  global_connect
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc fanout_tree {net} {
  set pins 0
  set cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [fanout_tree [$output getNet]] below_pins below_cells
      incr pins $below_pins
      incr cells [expr {$below_cells + 1}]
    } else {
      incr pins
    }
  }
  return [list $pins $cells]
}

# Worst setup slack by unit of the endpoint, from the first two levels of its
# instance name, with the start of that path.
proc unit_of {pin_name} {
  set instance [lindex [split $pin_name /] 0]
  set levels [lrange [split $instance .] 0 end-1]
  if {[llength $levels] == 0} {
    return "(lane ports and top registers)"
  }
  return [join [lrange $levels 0 1] .]
}

proc unit_report {file} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set clock [get_full_name [get_property $end endpoint_clock]]
    set unit [unit_of $endpoint]
    set slack [get_property $end slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $clock $startpoint $endpoint]
    }
  }
  set out [open $file w]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack clock startpoint endpoint
    puts $out [format "%-40s %8.1f  %-9s %s -> %s" $unit $slack $clock $startpoint $endpoint]
  }
  close $out
}
