set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fixes a cell on the row that holds (x, y), in the row's orientation, at the
# nearest free sites to the east.
proc place_fixed {inst x y} {
  global block
  set master [$inst getMaster]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {$x + [$master getWidth] <= [$box xMax]} {
      set clear 1
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
          continue
        }
        set taken [$other getBBox]
        if {[$taken xMin] < $x + [$master getWidth] && [$taken xMax] > $x &&
            [$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin]} {
          set clear 0
          set x [expr {[$box xMin] + (([$taken xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "regions: no row site for [$inst getName] at ($x, $y)"
}

proc make_region {name x1 y1 x2 y2 insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

# Follows a pin back through buffers and inverters to the flop that drives it.
proc driving_flop {iterm} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  error "regions: no flop found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGIONAL GATES
# A gate whose output reaches a lane's core_clk pin is that lane's gate. The
# top gate is the other one on the same trunk net; the gates of the register
# stores hang on gated clocks and are left to the placer.
set lane_gates [dict create]
set trunk ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set inst [$block findInst [get_full_name $cell]]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "jam_lane" && [[$iterm getMTerm] getName] eq "core_clk"} {
      regexp {(\d+)$} [[$iterm getInst] getName] -> lane
      dict set lane_gates $lane $inst
      set trunk [[$inst findITerm CLK] getNet]
    }
  }
}
set top_gates {}
if {$trunk ne ""} {
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" &&
        [lsearch -exact [dict values $lane_gates] $inst] < 0 && ![string match *u_ctl_icg* [$inst getName]]} {
      lappend top_gates $inst
    }
  }
}
if {[dict size $lane_gates] != 8 || [llength $top_gates] != 1} {
  error "regions: found [dict size $lane_gates] lane gates and [llength $top_gates] top gates on the trunk, expected 8 and 1"
}

# The lane gates sit in the middle of the fan-out channel under (or over) the
# lane's clock pin; the top gate at the centre of the lane array.
set gate_box_half_width [expr {int(6.0 * $dbu)}]
set gate_box_half_height [expr {int(2.16 * $dbu)}]
set gate_sites [dict create]
set gate_names [dict create [lindex $top_gates 0] gate_top]
dict for {lane gate} $lane_gates {
  dict set gate_names $gate gate_lane$lane
  set lane_inst [$block findInst u_lane$lane]
  lassign [centre_of [[$lane_inst findITerm core_clk] getBBox]] pin_x pin_y
  set offset [expr {int($fanout_channel / 2.0 * $dbu)}]
  set y [expr {$lane < 4 ? [[$lane_inst getBBox] yMin] - $offset : [[$lane_inst getBBox] yMax] + $offset}]
  dict set gate_sites $gate [list $pin_x $y]
}
# The trunk's H-tree is centred on the lane array, which is the die centre
# less the difference between the west strip and the east margin.
set die [$block getDieArea]
set array_west [[[$block findInst u_lane0] getBBox] xMin]
set array_east [[[$block findInst u_lane3] getBBox] xMax]
dict set gate_sites [lindex $top_gates 0] \
  [list [expr {($array_west + $array_east) / 2}] [lindex [centre_of $die] 1]]

# Each gate's enable flop, and a lane gate's other flops on the ungated clock
# (wake synchronizer, enable change), are held in a small box around the gate.
set wake_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_clkctl\.g_lane\\\[\d\\\]\.u_gate)\.} [$inst getName] -> prefix]} {
    dict lappend wake_stages $prefix $inst
  }
}

dict for {gate site} $gate_sites {
  lassign $site x y
  place_fixed $gate $x $y
  set members [driving_flop [$gate findITerm ENA]]
  regsub {\.u_icg\.u_cell$} [$gate getName] {} prefix
  if {[dict exists $wake_stages $prefix]} {
    foreach inst [dict get $wake_stages $prefix] {
      if {[lsearch -exact $members $inst] < 0} {
        lappend members $inst
      }
    }
  }
  lassign [centre_of [$gate getBBox]] x y
  make_region [dict get $gate_names $gate] \
    [expr {$x - $gate_box_half_width}] [expr {$y - $gate_box_half_height}] \
    [expr {$x + $gate_box_half_width}] [expr {$y + $gate_box_half_height}] $members
  puts "regions: [$gate getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) with [llength $members] cells beside it"
}

# CLOCK ENTRY
# The core clock select and ctl_clk's gate with its toggle flop sit in the
# west strip beside the core_clk pin.
set entry {}
foreach cell [get_cells -hierarchical {*core_clk_mux* *u_ctl_icg*}] {
  lappend entry [$block findInst [get_full_name $cell]]
}
set ctl_gate [$block findInst [get_full_name [get_cells -hierarchical *u_ctl_icg*]]]
lappend entry {*}[driving_flop [$ctl_gate findITerm ENA]]

# The reset synchronizers and the reset hold count are clocked beside the
# entry too, on a tap of the trunk root.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [lsearch -exact $entry $inst] < 0 &&
      [regexp {^u_clkctl\.(u_core_rst_sync|u_ctl_rst_root_sync|ctl_rst_root_seen|hold_count)} [$inst getName]]} {
    lappend entry $inst
  }
}

set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [centre_of $clock_pin] pin_x pin_y
set entry_box_height [expr {int(8.0 * $dbu)}]
make_region clock_entry \
  [expr {int($core_margin * $dbu)}] [expr {max(int($core_margin * $dbu), $pin_y - $entry_box_height / 2)}] \
  [expr {int($west_strip * $dbu)}] [expr {$pin_y + $entry_box_height / 2}] $entry
puts "regions: clock entry of [llength $entry] cells at the core_clk pin"

# MAC SLICES
# Each lane's MAC slices fill the port strip between that lane's MAC edge and
# the die edge, over the lane's own width, beside its MAC pins. Synthesis
# names only the flops, so the selects ahead of their data pins and the
# inverters behind their outputs join them by connection; left free, the
# placer put the selects 80 um away in the fan-out channel.
proc logic_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin eq "D"} {
      set frontier [list $net]
      for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach driver_net $frontier {
          set driver [$driver_net getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set cell [$driver getInst]
          if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
            continue
          }
          lappend found $cell
          foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
        set frontier $next
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
          lappend found $cell
        }
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set slice_free_rows 7
for {set lane 0} {$lane < 8} {incr lane} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_mac_slice\\\\?\\\[$lane\\\\?\\\]\\." [$inst getName]]} {
      lappend flops $inst
    }
  }
  set members $flops
  foreach inst $flops {
    lappend members {*}[logic_neighbours $inst]
  }
  set members [lsort -unique $members]
  if {[llength $members] == 0} {
    error "regions: no MAC slice cells of lane $lane"
  }
  # The fence leaves the rows next to the lane free, since the legalizer
  # keeps other cells out of a fence and the slices' clock tree and repair
  # buffers must stand beside them.
  set box [[$block findInst u_lane$lane] getBBox]
  set free_rows [expr {int($slice_free_rows * 0.27 * $dbu)}]
  if {$lane < 4} {
    set y1 [expr {[$box yMax] + $free_rows}]
    set y2 [$core yMax]
  } else {
    set y1 [$core yMin]
    set y2 [expr {[$box yMin] - $free_rows}]
  }
  make_region mac_slice_$lane [$box xMin] $y1 [$box xMax] $y2 $members
  puts "regions: MAC slices of lane $lane, [llength $members] cells in [expr {double($y2 - $y1) / $dbu}] um of port strip"
}
