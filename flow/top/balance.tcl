# Register and macro clock pins behind a net, through the tree's buffers and
# the register stores' gates
proc clock_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend sinks $iterm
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
  return $sinks
}

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# The lane's register latency from its clock pin, from its timing view: the
# latest register's, at the edge rate that a gate beside the pin gives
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

# Each delay stage goes in just ahead of the group's pad buffer.
proc pad_stages {group} {
  return [dict get $::pad_chains $group]
}

proc add_pad_stage {group pad} {
  global delay_buffer
  set input_net [[$pad findITerm A] getNet]
  set index [expr {[llength [pad_stages $group]] + 1}]
  set stage [clock_cell $delay_buffer clk_${group}_delay_$index [pin_centre [$pad findITerm A]]]
  [$stage findITerm A] connect $input_net
  set net [clock_net clk_${group}_delay_$index]
  [$stage findITerm Y] connect $net
  [$pad findITerm A] disconnect
  [$pad findITerm A] connect $net
  dict lappend ::pad_chains $group $stage
}

proc remove_pad_stage {group pad} {
  set stage [lindex [pad_stages $group] end]
  set input_net [[$stage findITerm A] getNet]
  set net [[$stage findITerm Y] getNet]
  [$pad findITerm A] disconnect
  [$stage findITerm A] disconnect
  [$stage findITerm Y] disconnect
  [$pad findITerm A] connect $input_net
  set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $stage]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  dict set ::pad_chains $group [lrange [pad_stages $group] 0 end-1]
}

# TARGETS
# A lane gate's groups aim at its lane's register latency: the arrival at the
# lane's clock pin plus the lane's own tree. The top gate and ctl_clk aim at
# the mean of the lanes, and the entry, which skips the trunk, at that mean
# plus the trunk's estimate margin. ctl_clk's gate and toggle flop stay at
# the entry.
# A view written with ideal clocks carries no latency, and then its arcs count
# from the lane's pin too, so the top's sinks are balanced to the pin.
set lane_tree [lane_latency [lindex $::env(MACRO_LIBS) end]]
if {$lane_tree <= 0.0} {
  puts "balance: the lane's view carries no clock latency, so the top's sinks are balanced to the lane's pin"
}

set pad_chains [dict create]
set group_sinks [dict create]
foreach group $leaf_groups {
  lassign $group name pad net
  dict set pad_chains $name {}
  dict set group_sinks $name [clock_sinks $net]
}

set port_lane_tree [lane_latency [lindex $::env(MACRO_LIBS) end] port_clk]

# REGISTER STORE GATES
# The tree builder gives each store's gate a tree of its own and does not
# balance these against one another, so a store group's chain aims its
# slower stores (the 90th percentile) at the target, and each faster store
# gets a chain of its own ahead of its gate's clock pin.
proc first_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend gates {*}[first_gates [$output getNet]]
        }
      }
    }
  }
  return $gates
}

set store_gates [dict create]
foreach group $leaf_groups {
  lassign $group name pad net
  # A far group holds register stores' gates that lie far from their lane
  # gate, whose own trees follow them, as a store group's do.
  if {[regexp {^(store|far)_} $name]} {
    foreach gate [first_gates $net] {
      dict lappend store_gates $name [list $gate [clock_sinks [[$gate findITerm GCLK] getNet]]]
    }
  }
}

proc store_means {name} {
  set means {}
  foreach entry [dict get $::store_gates $name] {
    lappend means [mean_arrival [lindex $entry 1]]
  }
  return [lsort -real $means]
}

# The arrival that a group's own chain aims at the target
proc group_level {name} {
  if {[dict exists $::store_gates $name]} {
    set means [store_means $name]
    return [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
  }
  return [mean_arrival [dict get $::group_sinks $name]]
}

set gate_chains [dict create]
proc add_gate_stage {gate} {
  global delay_buffer
  set input_net [[$gate findITerm CLK] getNet]
  set index [expr {[llength [dict get $::gate_chains [$gate getName]]] + 1}]
  set number [lsearch -exact [dict keys $::gate_chains] [$gate getName]]
  set name clk_gate_chain_${number}_delay_$index
  set stage [clock_cell $delay_buffer $name [pin_centre [$gate findITerm CLK]]]
  [$stage findITerm A] connect $input_net
  set net [clock_net $name]
  [$stage findITerm Y] connect $net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  dict lappend ::gate_chains [$gate getName] $stage
}
set core_select [$block findInst [get_full_name [get_cells -hierarchical *core_clk_mux*u_select]]]
dict set group_sinks scan_ports [lmap inst $port_selects {$inst findITerm B1}]
dict set group_sinks scan_core [list [$core_select findITerm B1]]
dict set group_sinks ctl_out [list [$ctl_out_pad findITerm Y]]

proc group_targets {} {
  global block lane_tree
  set targets [dict create]
  set total 0.0
  for {set lane 0} {$lane < 8} {incr lane} {
    set target [expr {[clock_arrival [[$block findInst u_lane$lane] findITerm core_clk]] + $lane_tree}]
    foreach group {gate store free far} {
      dict set targets ${group}_$lane $target
    }
    set total [expr {$total + $target}]
  }
  foreach name {gate_top store_top free_top} {
    dict set targets $name [expr {$total / 8.0}]
  }
  dict set targets entry [expr {$total / 8.0 + $::trunk_estimate_margin}]

  # ctl_clk's own tree is estimated as pessimistically as the top gate's, so
  # it takes the top gate's target. With the entry's margin it came 45 ps
  # before the top's core registers once routed (51 ps at FF), and
  # ctl_clk_out, which follows it, missed its shift-mode output hold.
  foreach name {ctl store_ctl} {
    dict set targets $name [expr {$total / 8.0}]
  }

  # The MAC slice and the slice's reset and busy flops meet their lane's port
  # registers: the lane's pin plus the lane's own port tree.
  # Where the slices come later than that, the lane's pin is held back to
  # them instead, since a chain can only delay.
  global port_lane_tree rx_slice_lead
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_level [expr {[clock_arrival [[$block findInst u_lane$lane] findITerm port_clk]] + $port_lane_tree}]
    dict set targets port_tx_$lane $lane_level
    dict set targets port_rx_$lane [expr {$lane_level - $rx_slice_lead}]
    dict set targets lane_port_$lane [expr {max([group_level port_tx_$lane], [group_level port_rx_$lane] + $rx_slice_lead) \
      - $port_lane_tree}]
  }

  # Port registers in the shift mode: the select's scan input, plus the select
  # and the lane's port tree, meet the core leaves, which lie behind the core
  # select's scan input by what they lie behind its clock input, and then lag
  # them by scan_ports_lag, which the estimate does not see.
  global core_select port_selects port_lane_tree
  set select_delay 0.0
  foreach inst $port_selects {
    regexp {\[(\d)} [$inst getName] -> lane
    set select_delay [expr {$select_delay + [clock_arrival [[$block findInst u_lane$lane] findITerm port_clk]] \
      - [clock_arrival [$inst findITerm A1]]}]
  }
  set select_delay [expr {$select_delay / [llength $port_selects]}]
  dict set targets scan_ports [expr {[clock_arrival [$core_select findITerm B1]] + $total / 8.0 \
    + $::trunk_estimate_margin + $::scan_ports_lag - [clock_arrival [$core_select findITerm A1]] - $select_delay - $port_lane_tree}]

  return $targets
}

# PADS
# Three rounds: the first guesses a stage's delay, the later ones take it
# from what the first round's stages added.
set stage_delay 25.0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set targets [group_targets]
  set before [dict create]
  set added 0
  set gained 0.0
  foreach group $leaf_groups {
    lassign $group name pad net
    if {![dict exists $targets $name]} {
      continue
    }
    set mean [group_level $name]
    dict set before $name [list $mean 0]
    set count [expr {int(round(([dict get $targets $name] - $mean) / $stage_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      add_pad_stage $name $pad
    }
    set removed 0
    for {set step 0} {$step > $count && [llength [pad_stages $name]] > 0} {incr step -1} {
      remove_pad_stage $name $pad
      incr removed -1
    }
    dict set before $name [list $mean [expr {max($count, 0) + $removed}]]
  }
  estimate_parasitics -placement
  foreach name [dict keys $before] {
    lassign [dict get $before $name] mean count
    if {$count != 0} {
      set gained [expr {$gained + [group_level $name] - $mean}]
      incr added $count
    }
  }
  if {$added != 0 && $gained / $added > 5.0} {
    set stage_delay [expr {$gained / $added}]
  }
  puts [format "balance: round %d moved %d stages, %.1f ps a stage" $round $added $stage_delay]
}

# Each store that comes early by more than half a stage takes a chain.
set gate_stages 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set targets [group_targets]
  dict for {name entries} $store_gates {
    foreach entry $entries {
      lassign $entry gate sinks
      if {![dict exists $gate_chains [$gate getName]]} {
        dict set gate_chains [$gate getName] {}
      }
      set count [expr {int(round(([dict get $targets $name] - [mean_arrival $sinks]) / $stage_delay))}]
      for {set step 0} {$step < $count} {incr step} {
        add_gate_stage $gate
        incr gate_stages
      }
    }
  }
}
puts "balance: $gate_stages stages ahead of the stores' gates"

# CTL_CLK_OUT
# ctl_clk_out is taken from a leaf of ctl_clk's own tree, at a register near
# the registers' mean arrival, so that it follows them at every corner and in
# both modes; a delay chain from the select, set at SS, came 100 ps early at
# FF. Of the registers within 10 ps of the mean, the one nearest the pin is
# taken, and the pad beside it drives the pin.
estimate_parasitics -placement
set ctl_sinks [dict get $group_sinks ctl]
set ctl_mean [mean_arrival $ctl_sinks]
set out_point [pin_centre [$ctl_out_pad findITerm Y]]
set tap ""
set tap_rank ""
foreach iterm $ctl_sinks {
  set gap [expr {abs([clock_arrival $iterm] - $ctl_mean)}]
  set rank [expr {$gap <= 10.0 ? [distance [pin_centre $iterm] $out_point] : 1e6 + $gap}]
  if {$tap eq "" || $rank < $tap_rank} {
    set tap $iterm
    set tap_rank $rank
  }
}
[$ctl_out_pad findITerm A] disconnect
[$ctl_out_pad findITerm A] connect [$tap getNet]
swap_master $ctl_out_pad $ctl_out_buffer
lassign [pin_centre $tap] tap_x tap_y
$ctl_out_pad setLocation [to_dbu $tap_x] [to_dbu $tap_y]
detailed_placement
estimate_parasitics -placement
puts [format "balance: ctl_clk_out taps [[$tap getInst] getName] at %.1f ps, against the ctl_clk registers' mean of %.1f ps; the port at %.1f ps" \
  [clock_arrival $tap] $ctl_mean [get_property [get_ports ctl_clk_out] arrival_max_rise]]

# RESULT
estimate_parasitics -placement
set targets [group_targets]
set table [open $reports/balance.txt w]
puts $table [format "%-10s %6s %8s %8s %8s %8s" group sinks stages target mean error]
foreach group $leaf_groups {
  lassign $group name pad net
  set mean [mean_arrival [dict get $group_sinks $name]]
  set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : $mean}]
  puts $table [format "%-10s %6d %8d %8.1f %8.1f %8.1f" $name [llength [dict get $group_sinks $name]] \
    [llength [pad_stages $name]] $target $mean [expr {$mean - $target}]]
}
dict for {name entries} $store_gates {
  set means [store_means $name]
  puts $table [format "%-10s stores %d from %.1f to %.1f, 90%% below %.1f" $name [llength $means] \
    [lindex $means 0] [lindex $means end] [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]]
}
puts $table [format "lane tree %.1f ps, port tree %.1f ps" $lane_tree $port_lane_tree]
close $table
delete_clock [get_clocks scan_probe]
puts [exec cat $reports/balance.txt]
