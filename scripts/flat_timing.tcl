# LIMITS
# Slack in ps, ends and nets in counts
set limits {
  slack       0
  ends        0
  unannotated 0
}
set sessions {func_SS func_FF shift_SS shift_FF}
set func_clocks {core_clk ctl_clk port_clk_0 port_clk_1 port_clk_2 port_clk_3 port_clk_4 port_clk_5 port_clk_6 port_clk_7}

# SUMMARY
if {[lindex $argv 0] eq "summary"} {
  set folder [lindex $argv 1]
  set failures 0
  proc verdict {session item value limit verdict} {
    puts [format "%-8s %-24s %10s %8s  %s" $session $item $value $limit $verdict]
  }
  foreach session $sessions {
    set file $folder/$session.txt
    if {![file exists $file]} {
      verdict $session "(session)" - - "FAIL: no figures"
      incr failures
      continue
    }
    set required {"setup worst" "hold worst" "setup failing ends" "hold failing ends" "unannotated nets"}
    if {[string match func_* $session]} {
      foreach clock $func_clocks {
        lappend required "setup $clock" "hold $clock"
      }
    }
    set complete 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {$line eq "# complete"} {
        set complete 1
        continue
      }
      if {[string match "# *" $line]} {
        puts "$session: [string range $line 2 end]"
        continue
      }
      if {[catch {llength $line} count] || $count < 3 || ![dict exists $limits [lindex $line 1]]} {
        verdict $session "(line)" - - "FAIL: unparsed: $line"
        incr failures
        continue
      }
      lassign $line item kind value
      set detail [lrange $line 3 end]
      set limit [dict get $limits $kind]
      set required [lsearch -all -inline -not -exact $required $item]
      if {![string is double -strict $value]} {
        verdict $session $item $value - "FAIL: [join $detail]"
        incr failures
        continue
      }
      if {$kind eq "slack"} {
        set pass [expr {$value >= $limit}]
        set shown [format %.1f $value]
        set bound ">= $limit"
      } else {
        set pass [expr {$value <= $limit}]
        set shown $value
        set bound "<= $limit"
      }
      if {!$pass} {
        incr failures
      }
      verdict $session $item $shown $bound "[expr {$pass ? {PASS} : {FAIL}}] [join $detail]"
    }
    close $channel
    if {!$complete} {
      verdict $session "(session)" - - "FAIL: ended early, [llength $required] figures missing"
      incr failures
      continue
    }
    foreach item $required {
      verdict $session $item - - "FAIL: missing"
      incr failures
    }
  }
  puts [expr {$failures ? "flat timing: $failures items failed" : "flat timing: every item passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set mode     $::env(FLAT_TIMING_MODE)
set corner   $::env(FLAT_TIMING_CORNER)
set platform $::env(PLATFORM_DIR)
set out      [open $::env(FLAT_TIMING_OUT) w]

proc figure {item kind value args} {
  puts $::out [concat [list $item $kind $value] $args]
}

# A session that cannot load the design writes why and stops, so the summary
# finds its figures missing.
proc give_up {reason} {
  puts "flat timing: $reason"
  figure "load" slack none $reason
  close $::out
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF FLAT_TIMING_SDC FAKERAM_LEF FAKERAM_LIB} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    give_up "$name is not set"
  }
  foreach file $::env($name) {
    if {![file isfile $file]} {
      give_up "no file $file for $name"
    }
  }
}

# LIBRARIES
# The lane is not read as a macro: its LEF and timing view stay out, so that
# every u_laneN links to the lane's routed netlist.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(FAKERAM_LEF)
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $::env(FAKERAM_LIB)

# NETLISTS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
if {[catch {link_design -hier jam_top} message]} {
  give_up "link failed with $message (see the log)"
}

set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  give_up "[llength $unlinked] cells without a timing model: [lrange $unlinked 0 4]"
}

for {set lane 0} {$lane < 8} {incr lane} {
  set instance [get_cells -quiet u_lane$lane]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    give_up "u_lane$lane is not linked to the lane's netlist"
  }
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read before the SDC, so that each port budget takes its
# reference register from the routed trees, and again after it, because a load
# that the SDC sets is timed wrongly until they are read anew.
proc read_parasitics {} {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    give_up "top parasitics failed with $message (see the log)"
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[catch {read_spef -path u_lane$lane $::env(LANE_SPEF)} message]} {
      give_up "u_lane$lane parasitics failed with $message (see the log)"
    }
  }
}

read_parasitics
set ::clock_tree_built 1
foreach file $::env(FLAT_TIMING_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_parasitics
puts $out "# top from [file tail $::env(TOP_NETLIST)] and [file tail $::env(TOP_SPEF)],\
  lanes flat from [file tail $::env(LANE_NETLIST)] and [file tail $::env(LANE_SPEF)], [llength [get_cells -hierarchical *]] cells"

# ANNOTATION
# Output pins with no net or a net without a load are listed as unannotated,
# since the extraction writes no such net (the full adders' unused CON
# outputs). They are skipped. Every other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing {}
set dangling {}
set partial 0
foreach line [split $report \n] {
  if {[string match "Found * partially *" $line]} {
    set partial 1
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {!$partial && $pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      dict incr dangling [lindex [split $name /] end]
      continue
    }
  }
  lappend missing "$name[expr {$partial ? { (partly)} : {}}]"
}
puts $out "# drivers without a load skipped, by pin: [lsort -stride 2 -index 1 -integer -decreasing $dangling]"
set channel [open [file rootname $::env(FLAT_TIMING_OUT)]_unannotated.txt w]
puts $channel [join $missing \n]
close $channel
figure "unannotated nets" unannotated [llength $missing] {*}[lrange $missing 0 9]

# SLACK
# Worst path over every group, then each clock's own group in func
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

foreach {check side} {setup max hold min} {
  set result [worst $side]
  if {$result eq ""} {
    figure "$check worst" slack none "no constrained path"
  } else {
    figure "$check worst" slack {*}$result
  }
  figure "$check failing ends" ends [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(FLAT_TIMING_OUT)]_$check.rpt
}

if {$mode eq "func"} {
  foreach clock $func_clocks {
    foreach {check side} {setup max hold min} {
      if {[catch {worst $side -path_group $clock} result]} {
        figure "$check $clock" slack none $result
      } elseif {$result eq ""} {
        figure "$check $clock" slack none "no path captured by $clock"
      } else {
        figure "$check $clock" slack {*}$result
      }
    }
  }
}

puts $out "# complete"
close $out
