# SCAN STITCH
# Each chain stays on one clock tree, so no lockup latch is needed. The scan
# flops of a clock are ordered along a serpentine of horizontal bands from
# north to south and cut into as many equal runs as that clock has chains.
# SDFH has QN only, so every stage inverts, as does a plain DFFHQN behind
# its own scan select. A chain entry that names a lane
# runs from its scan input through that lane's port chain, as the RTL wires
# it, and on from the lane's scan output through the top's flops to the scan
# output port, so that every lane input keeps its RTL driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int($scan_band_height * $dbu)}]

proc scan_net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A chain's ends face the scan ports, whose budgets count from the mean
# arrival at the port registers. A flop on an ungated clock (the trunk root's
# reset hold count, the gates' enable flops) arrives some 70 to 90 ps before
# the flops behind the gates, so it is kept off the ends.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# The edge-triggered registers that a clock reaches. all_registers follows a
# clock through a select whose other input case analysis holds, so core_clk
# would take in the port trees behind the port selects' shift inputs; each
# register's clock pin names the clocks that reach it with the mode's case
# analysis applied.
proc clock_registers {clock} {
  set cells {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[lsearch -exact [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}] $clock] >= 0} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

# A chain element's scan input: a scan flop's SI, or the B1 pin of the
# select ahead of a flop that the swap scanned through a select of its own
proc scan_input {inst} {
  global block
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set select [$block findInst "[$inst getName]_scan_select"]
  if {$select ne "NULL" && [string match AO22* [[$select getMaster] getName]]} {
    return [$select findITerm B1]
  }
  return ""
}

proc swap_flops {flops from to} {
  set moved [lindex $flops $from]
  lset flops $from [lindex $flops $to]
  lset flops $to $moved
  return $flops
}

# Takes a lane's scan output pin off the scan port's net, with any buffers
# between, and gives the port a net of its own.
proc free_lane_output {iterm port} {
  global block
  set net [$port getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq $iterm || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    $port disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
    $port connect $net
  }
  $port disconnect
  # The lane's net keeps the port's name; written so, it would drive the
  # port a second time once the chain's last flop drives it.
  if {$net ne "NULL" && [$net getName] eq [$port getName]} {
    $net rename "[$port getName]_lane"
  }
  set net [odb::dbNet_create $block "[$port getName]_chain"]
  $port connect $net
  return $net
}

set chain_lengths {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set chains [lmap chain $scan_chains {expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]}}]
  set lanes [lmap chain $scan_chains {expr {[lindex $chain 1] eq $clock ? [lindex $chain 2] : [continue]}}]

  set flops {}
  foreach cell [clock_registers $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {[scan_input $inst] eq ""} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set count [llength $flops]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set lane [lindex $lanes $part]
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]

    foreach end [list $first $last] step {1 -1} {
      if {[behind_gate [lindex $flops $end 2]]} {
        continue
      }
      for {set index [expr {$end + $step}]} {$index >= $first && $index <= $last} {incr index $step} {
        if {[behind_gate [lindex $flops $index 2]]} {
          set flops [swap_flops $flops $end $index]
          break
        }
      }
    }

    # Flops on an ungated clock follow the chain's first flop as one group,
    # so that only one hop in the chain goes from a late clock to an early
    # one, which takes the whole latency difference in hold delay.
    set gated {}
    set ungated {}
    for {set index $first} {$index <= $last} {incr index} {
      set entry [lindex $flops $index]
      if {$index == $first || $index == $last || [behind_gate [lindex $entry 2]]} {
        lappend gated $entry
      } else {
        lappend ungated $entry
      }
    }
    set flops [lreplace $flops $first $last {*}[lrange $gated 0 0] {*}$ungated {*}[lrange $gated 1 end]]

    set chain_out ""
    if {$lane ne ""} {
      set lane_output [[$block findInst $lane] findITerm "scan_out\[3\]"]
      set chain_out [free_lane_output $lane_output [$block findBTerm "scan_out\[$chain\]"]]
      set previous [scan_net_of $lane_output "${lane}_scan_out_3"]
    } else {
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 2]
      [scan_input $inst] connect $previous
      set previous [scan_net_of [$inst findITerm QN] "scan_chain${chain}_$index"]
    }

    lappend chain_lengths $chain [expr {$last - $first + 1}]
    if {$chain_out ne ""} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      $port disconnect
      odb::dbNet_destroy $chain_out
      $port connect $previous
      continue
    }

    # The scan output was tied low in the RTL. Follow its buffers back to the
    # tie cell and hang the last buffer on the chain instead.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set load ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set load [lindex [lmap iterm [[$driver getInst] getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set net [$load getNet]
    }
    if {$load eq ""} {
      $port disconnect
      $port connect $previous
    } else {
      $load disconnect
      $load connect $previous
    }
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [$inst findITerm L]
    if {$output eq "NULL"} {
      set output [$inst findITerm H]
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

foreach {chain length} [lsort -stride 2 -integer -index 0 $chain_lengths] {
  puts "scan: chain $chain has $length flops"
}
