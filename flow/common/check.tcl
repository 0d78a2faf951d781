source flow/common/load.tcl

set block [ord::get_db_block]
set faults {}

# ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $reports/check_endpoints.txt
set text [read [set channel [open $reports/check_endpoints.txt]]]
close $channel
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  lappend faults "$count unconstrained endpoints (reports/check_endpoints.txt)"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -fed_at_ports} message]} {
    lappend faults "grid of $net: $message"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input, through buffers and inverters,
# from scan input to scan output of its flops; every scan flop must be met
# once, on the clock of its chain.
# Whether a net reaches a pin straight or through buffers only
proc drives_through_buffers {net pin} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc scan_loads {net} {
  global block
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    } elseif {[string match *_scan_select [$inst getName]] && [string match AO22* $master]} {
      # A plain flop behind its own scan select: the select's B1 is its SI
      if {[[$iterm getMTerm] getName] eq "B1"} {
        set flop [$block findInst [regsub {_scan_select$} [$inst getName] {}]]
        if {$flop eq "NULL" || ![drives_through_buffers [[$inst findITerm Y] getNet] [$flop findITerm D]]} {
          lappend ::faults "[$inst getName] drives no flop of its name"
        } else {
          lappend found $flop
        }
      }
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set clock_of [dict create]
foreach clock [get_clocks *] {
  # all_registers follows a clock through a select whose other input case
  # analysis holds; the clock pin names the clocks that reach it.
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[lsearch -exact [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}] [get_full_name $clock]] < 0} {
      continue
    }
    dict set clock_of [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getName] [get_full_name $clock]
  }
}

set visited [dict create]
foreach chain $scan_chains {
  lassign $chain index clock lane
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $index: [llength $loads] scan loads after $length flops"
      break
    }
    set next [lindex $loads 0]
    # A chain that names a lane passes through that lane's port chain and
    # goes on from its scan output.
    if {[string match *dbITerm* $next]} {
      if {[[$next getInst] getName] ne $lane || [[$next getMTerm] getName] ne "scan_in\[3\]"} {
        lappend faults "chain $index ends at [[$next getInst] getName]/[[$next getMTerm] getName]"
        break
      }
      set net [[[$next getInst] findITerm "scan_out\[3\]"] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $index: $lane/scan_out\[3\] leads nowhere"
        break
      }
      continue
    }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        lappend faults "chain $index ends at [$next getName]"
      }
      break
    }
    set name [$next getName]
    if {[dict exists $visited $name]} {
      lappend faults "chain $index meets $name a second time"
      break
    }
    dict set visited $name $index
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
      lappend faults "chain $index ($clock) holds $name"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "check: chain $index has $length flops on $clock"
}
# A scan select takes SI when scan_en is high: B2 follows scan_en through
# buffers, and A2 through one inverter more.
proc enable_inversions {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" ? $inversions : -1}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}

foreach inst [$block getInsts] {
  if {[string match *_scan_select [$inst getName]]} {
    set b2 [enable_inversions [[$inst findITerm B2] getNet]]
    set a2 [enable_inversions [[$inst findITerm A2] getNet]]
    if {$b2 < 0 || $b2 % 2 != 0 || $a2 < 0 || $a2 % 2 != 1} {
      lappend faults "scan select [$inst getName] does not take SI on scan_en and D on its inverse"
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    lappend faults "scan flop [$inst getName] is in no chain"
  }
  if {[string match *_scan_select [$inst getName]]} {
    set flop [regsub {_scan_select$} [$inst getName] {}]
    if {![dict exists $visited $flop]} {
      lappend faults "flop $flop behind its own scan select is in no chain"
    }
  }
}

# MACROS
# Every block is placed and fixed inside the core, and none overlaps another.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [$inst getName] $box
}

set out [open $reports/check.txt w]
puts $out [expr {[llength $faults] ? [join [lrange $faults 0 199] \n] : "no faults"}]
close $out
if {[llength $faults] > 0} {
  error "check: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "check: no faults"
