# Two roles. In a timing session (one mode and one corner, named by
# CLOCK_REPORT_MODE and CLOCK_REPORT_CORNER) it measures the top's clock
# figures into CLOCK_REPORT_OUT. Run by tclsh with "summary DIR", it holds the
# figures of every session in DIR to their limits and exits 1 on any miss or
# any figure that is missing.

# LIMITS (ps)
set limits {
  trunk_spread        25
  core_insertion     600
  core_skew          100
  port_skew           80
  ctl_insertion      715
  enable_slack         0
  gate_balance        30
}
set sessions {func_SS func_FF shift_SS shift_FF}

# SUMMARY
if {[lindex $argv 0] eq "summary"} {
  set folder [lindex $argv 1]
  set failures 0
  set rows {}
  foreach session $sessions {
    set file $folder/$session.txt
    if {![file exists $file]} {
      puts [format "%-8s %-34s %10s %10s  %s" $session "(session)" - - "FAIL: no figures"]
      incr failures
      continue
    }
    # Items each session must give; a session that ended early lacks them.
    set required [list "trunk spread (9 gates)"]
    foreach key {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 top} {
      lappend required "enable slack $key"
    }
    if {[string match func_* $session]} {
      lappend required "core_clk insertion" "core_clk skew" "ctl_clk insertion"
      for {set lane 0} {$lane < 8} {incr lane} {
        lappend required "port_clk_$lane skew" "balance below gate $lane"
      }
    }
    set complete 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {$line eq "# complete"} {
        set complete 1
        continue
      }
      if {[llength $line] >= 3 && ![string match "#*" $line]} {
        set required [lsearch -all -inline -not -exact $required [lindex $line 0]]
      }
      if {[string match "#*" $line] || [llength $line] < 3} {
        if {[string match "# *" $line]} {
          puts "$session: [string range $line 2 end]"
        }
        continue
      }
      lassign $line item kind value
      set limit [dict get $limits $kind]
      if {$value eq "none"} {
        set verdict "FAIL: could not be computed ([lrange $line 3 end])"
      } elseif {$value eq "held"} {
        set verdict "N/A: [lrange $line 3 end]"
        puts [format "%-8s %-34s %10s %10s  %s" $session $item - - $verdict]
        continue
      } elseif {$kind eq "enable_slack"} {
        set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
      } elseif {$kind eq "gate_balance"} {
        set verdict [expr {abs($value) <= $limit ? "PASS" : "FAIL"}]
      } else {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
      }
      if {![string match PASS* $verdict]} {
        incr failures
      }
      set shown [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
      puts [format "%-8s %-34s %10s %10s  %s" $session $item $shown \
        [expr {$kind eq "enable_slack" ? ">= $limit" : ($kind eq "gate_balance" ? "+-$limit" : "<= $limit")}] $verdict]
    }
    close $channel
    if {!$complete} {
      puts [format "%-8s %-34s %10s %10s  %s" $session "(session)" - - "FAIL: the session ended early"]
      incr failures
    }
    foreach item $required {
      puts [format "%-8s %-34s %10s %10s  %s" $session $item - - "FAIL: missing"]
      incr failures
    }
  }
  puts [expr {$failures ? "clock report: $failures items failed" : "clock report: every item passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set mode     $::env(CLOCK_REPORT_MODE)
set corner   $::env(CLOCK_REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set out      [open $::env(CLOCK_REPORT_OUT) w]
set flat     [expr {[info exists ::env(LANE_NETLIST)] && $::env(LANE_NETLIST) ne ""}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $::env(FAKERAM_LIB)
set lane_lib $::env(LANE_VIEWS)/jam_lane_$corner.lib

# The lanes are read flat from their routed netlist and parasitics where
# these are given, else as their timing view.
if {$flat} {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -hier jam_top
} else {
  read_liberty $lane_lib
  read_db $::env(TOP_DB)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  puts $out "# top parasitics from [file tail $::env(TOP_SPEF)]"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  puts $out "# top parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts $out "# top parasitics estimated from the placement"
}
if {$flat} {
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
  }
  puts $out "# lanes flat from [file tail $::env(LANE_NETLIST)] and [file tail $::env(LANE_SPEF)]"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc figure {item kind value args} {
  puts $::out [concat [list $item $kind $value] $args]
}

# The lane's clock tree from a clock pin, earliest and latest register, as
# its view gives it at the edge rate that a gate beside the pin gives
proc lane_latency {lib {pin core_clk} {kind max} {slew 20.0}} {
  set text [read [set channel [open $lib]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set block [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $kind]
  if {![regexp $pattern $block -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  set table [string first "lu_table_template($template)" $text]
  if {$template eq "scalar" || $table < 0} {
    return [lindex $values 0]
  }
  set first [expr {[string first {index_1("} $text $table] + 9}]
  set index [string range $text $first [expr {[string first {"} $text $first] - 1}]]
  set index [split $index ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values 0]
}

proc lane_tree {lib pin} {
  set values [list [lane_latency $lib $pin min] [lane_latency $lib $pin max]]
  if {[lindex $values 1] <= 0.0} {
    return {}
  }
  return $values
}

# Register clock pins of a clock, lanes apart. The ctl_clk divider is
# clocked early on purpose, so that ctl_clk meets the core leaves, and is
# shown apart.
proc clock_pins {clock} {
  set top {}
  set lanes [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {ctl_divide|ctl_rst_root_seen} $name]} {
      continue
    }
    if {[regexp {^u_lane(\d)/} $name -> lane]} {
      dict lappend lanes $lane $pin
    } else {
      lappend top $pin
    }
  }
  return [list $top $lanes]
}

# Latest and earliest arrival at a clock's registers. Lane registers come
# from the flat netlist, or else from the lane pins given, each with the
# lane's own tree from its view.
proc clock_range {clock lane_pins} {
  global flat lane_lib
  lassign [clock_pins $clock] top lanes
  set late -1e9
  set early 1e9
  foreach pin $top {
    set late [expr {max($late, [arrival $pin])}]
    set early [expr {min($early, [early_arrival $pin])}]
  }
  set source [expr {$flat ? "flat" : "top registers"}]
  if {$flat} {
    dict for {lane pins} $lanes {
      foreach pin $pins {
        set late [expr {max($late, [arrival $pin])}]
        set early [expr {min($early, [early_arrival $pin])}]
      }
    }
  } elseif {[llength $lane_pins] > 0} {
    set tree [lane_tree $lane_lib [lindex [split [lindex $lane_pins 0] /] 1]]
    if {$tree eq ""} {
      return [list none none "the lane's view carries no clock latency on [lindex [split [lindex $lane_pins 0] /] 1]"]
    }
    lassign $tree tree_min tree_max
    foreach name $lane_pins {
      set pin [get_pins $name]
      set late [expr {max($late, [arrival $pin] + $tree_max)}]
      set early [expr {min($early, [early_arrival $pin] + $tree_min)}]
    }
    set source "lanes by their view"
  }
  if {$late < -1e8} {
    return [list none none "no registers on $clock"]
  }
  return [list $late $early $source]
}

# GATES
set gates [dict create]
foreach cell [get_cells -quiet {u_clkctl.*u_cell}] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp {g_lane\[(\d)\]} $name -> lane]} {
    dict set gates lane$lane $cell
  } else {
    dict set gates top $cell
  }
}
if {[dict size $gates] != 9} {
  figure gates trunk_spread none "found [dict size $gates] regional gates"
}

set arrivals {}
foreach key [lsort [dict keys $gates]] {
  set cell [dict get $gates $key]
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set value [arrival $clock_pin]
  lappend arrivals $value
  puts $out [format "# gate %-6s trunk arrival %.1f ps" $key $value]
  if {$mode eq "shift"} {
    figure "enable slack $key" enable_slack held "scan_mode holds every gate open"
    continue
  }
  set paths [find_timing_paths -to [get_pins [get_full_name $cell]/ENA] -path_delay max]
  if {[llength $paths] == 0} {
    figure "enable slack $key" enable_slack none "no path to the enable"
  } else {
    figure "enable slack $key" enable_slack [get_property [lindex $paths 0] slack]
  }
}
if {[llength $arrivals] == 9} {
  set sorted [lsort -real $arrivals]
  figure "trunk spread (9 gates)" trunk_spread [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
    [format "%.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
}

# INSERTION AND SKEW
if {$mode eq "func"} {
  set lane_clock_pins {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lane_clock_pins u_lane$lane/core_clk
  }
  lassign [clock_range core_clk $lane_clock_pins] late early source
  figure "core_clk insertion" core_insertion $late $source
  figure "core_clk skew" core_skew [expr {$late eq "none" ? "none" : $late - $early}] $source
  for {set lane 0} {$lane < 8} {incr lane} {
    lassign [clock_range port_clk_$lane u_lane$lane/port_clk] late early source
    figure "port_clk_$lane skew" port_skew [expr {$late eq "none" ? "none" : $late - $early}] $source
  }
  lassign [clock_range ctl_clk {}] late early source
  figure "ctl_clk insertion" ctl_insertion $late $source
  foreach pin [get_pins -quiet -hierarchical {*ctl_divide*/CLK}] {
    puts $out [format "# ctl_clk divider clocked at %.1f ps" [arrival $pin]]
  }
} else {
  lassign [clock_range scan_clk {}] late early source
  puts $out [format "# scan_clk insertion %s, spread %s" $late [expr {$late eq "none" ? "none" : $late - $early}]]
}

# BALANCE BELOW THE GATES
# The mean arrival at the top's registers behind each lane gate against that
# lane's own registers
if {$mode eq "func"} {
  set block [ord::get_db_block]
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $gates lane$lane]} {
      continue
    }
    set gate [$block findInst [get_full_name [dict get $gates lane$lane]]]
    set total 0.0
    set count 0
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[$iterm getInst] getMaster]
          if {[$master getName] eq "jam_lane" || [string match u_lane* [[$iterm getInst] getName]]} {
            continue
          }
          if {[$master isSequential] || [$master isBlock]} {
            set total [expr {$total + [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
            incr count
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$flat} {
      set lane_pins [lindex [clock_pins core_clk] 1]
      set lane_mean [expr {[dict exists $lane_pins $lane] ? 0.0 : "none"}]
      if {$lane_mean ne "none"} {
        foreach pin [dict get $lane_pins $lane] {
          set lane_mean [expr {$lane_mean + [arrival $pin]}]
        }
        set lane_mean [expr {$lane_mean / [llength [dict get $lane_pins $lane]]}]
      }
    } else {
      set tree [lane_tree $lane_lib core_clk]
      set lane_mean [expr {$tree eq "" ? "none" : [arrival [get_pins u_lane$lane/core_clk]] + [lindex $tree 1]}]
    }
    if {$count == 0 || $lane_mean eq "none"} {
      figure "balance below gate $lane" gate_balance none "no sinks or no lane latency"
    } else {
      figure "balance below gate $lane" gate_balance [expr {$total / $count - $lane_mean}] \
        [format "%d top sinks at %.1f ps against the lane's %.1f ps" $count [expr {$total / $count}] $lane_mean]
    }
  }
}

puts $out "# complete"
close $out
