set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}

proc to_um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A new clock cell at (x, y) um, left for the legalizer to settle on a site.
# Trunk and pad cells are kept from the repairs once they are wired.
set clock_cells {}
proc clock_cell {master_name name point} {
  global block clock_cells
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu [expr {[lindex $point 0] - [to_um [$master getWidth]] / 2.0}]] \
    [to_dbu [expr {[lindex $point 1] - [to_um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
  lappend clock_cells $inst
  return $inst
}

# A net takes its driver's name with a suffix, since a netlist cannot give a
# net and an instance the same name.
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Follows a pin back through buffers and inverters to the flop that drives it.
proc enable_flop {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set iterm $pin
      }
    }
  }
  error "trunk: no flop behind [[$iterm getInst] getName]"
}

# ENTRY AND GATES
set entry_select [$block findInst [get_full_name [get_cells -hierarchical *core_clk_mux*u_select]]]
set root_net [[$entry_select findITerm Y] getNet]
set entry_point [pin_centre [$entry_select findITerm Y]]

# PORT BUFFER
# The clock port gets its buffer here, so that the balance counts it. The
# routing stage otherwise puts a slow one on the bare port (33 ps at SS).
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_buffer_cell [clock_cell $entry_buffer clk_trunk_0 [pin_centre [$entry_select findITerm A1]]]
[$port_buffer_cell findITerm A] connect $port_net
set net [clock_net clk_trunk_0]
[$port_buffer_cell findITerm Y] connect $net
move_loads $port_loads $net

# ctl_clk's gate hangs on the root too, but it is no regional gate.
set ctl_gate [$block findInst [get_full_name [get_cells -hierarchical *u_ctl_icg*]]]

set lane_gates [dict create]
set top_gate ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK" || $inst eq $ctl_gate} {
    continue
  }
  set lane ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "jam_lane" && [[$load getMTerm] getName] eq "core_clk"} {
      regexp {(\d+)$} [[$load getInst] getName] -> lane
    }
  }
  if {$lane eq ""} {
    set top_gate $inst
  } else {
    dict set lane_gates $lane $inst
  }
}
if {[dict size $lane_gates] != 8 || $top_gate eq ""} {
  error "trunk: found [dict size $lane_gates] lane gates and top gate '$top_gate' on the trunk net"
}

# FASTER CLOCK CELLS
# The gates, the stores' gates and the clock selects come from synthesis as
# RVT cells of low drive. Each is given an SLVT cell of the same pins and a
# stronger drive: a regional gate took 50 ps and the entry select 49 ps at SS,
# and a store's gate 40 to 55 ps ahead of its own tree, all of it insertion
# that no chain can take back.
proc swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "trunk: [$inst getName] cannot become $master_name"
  }
}
foreach gate [concat [dict values $lane_gates] [list $top_gate]] {
  swap_master $gate $regional_gate_cell
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact [dict values $lane_gates] $inst] < 0 &&
      $inst ne $top_gate && $inst ne $ctl_gate} {
    swap_master $inst $store_gate_cell
  }
}
swap_master $entry_select $select_cell
swap_master $ctl_gate $regional_gate_cell

# H-TREE GEOMETRY
# The tree is centred on the lane gates' clock pins, which sit in the middle of
# the fan-out channels: level 1 runs east and west along the centre line to
# the middle of each pair of lane columns, level 2 north and south to the
# fan-out channels, level 3 east and west to the gates.
set gate_points [dict create]
dict for {lane gate} $lane_gates {
  dict set gate_points $lane [pin_centre [$gate findITerm CLK]]
}
set xs [lsort -real [lmap lane [dict keys $gate_points] {lindex [dict get $gate_points $lane] 0}]]
set ys [lsort -real [lmap lane [dict keys $gate_points] {lindex [dict get $gate_points $lane] 1}]]
set column_x [list [lindex $xs 0] [lindex $xs 2] [lindex $xs 4] [lindex $xs 6]]
set north_y [expr {([lindex $ys 4] + [lindex $ys 7]) / 2.0}]
set south_y [expr {([lindex $ys 0] + [lindex $ys 3]) / 2.0}]
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set centre [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}] [expr {($north_y + $south_y) / 2.0}]]
set level1 [expr {([lindex $pair_x 1] - [lindex $pair_x 0]) / 2.0}]
set level2 [expr {($north_y - $south_y) / 2.0}]
set level3 [expr {(([lindex $column_x 1] - [lindex $column_x 0]) + ([lindex $column_x 3] - [lindex $column_x 2])) / 4.0}]
puts [format "trunk: H-tree centre (%.2f, %.2f) um, levels %.2f, %.2f and %.2f um" \
  [lindex $centre 0] [lindex $centre 1] $level1 $level2 $level3]

# One stage of the trunk from a driver's net to a point: repeaters at equal
# steps along an L-shaped path, horizontal first unless asked otherwise, the
# last at the end unless the end is a load. Returns the net at the end.
set trunk_index 0
set trunk_nets {}
proc trunk_path {net from to stages {end_buffer 1} {vertical_first 0}} {
  global trunk_buffer trunk_index
  lassign $from x1 y1
  lassign $to x2 y2
  set length [distance $from $to]
  set count [expr {$end_buffer ? $stages : $stages - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($stages)}]
    set first [expr {$vertical_first ? abs($y2 - $y1) : abs($x2 - $x1)}]
    if {$vertical_first} {
      if {$along <= $first} {
        set point [list $x1 [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]]
      } else {
        set point [list [expr {$x1 + ($x2 > $x1 ? $along - $first : $first - $along)}] $y2]
      }
    } elseif {$along <= $first} {
      set point [list [expr {$x1 + ($x2 > $x1 ? $along : -$along)}] $y1]
    } else {
      set point [list $x2 [expr {$y1 + ($y2 > $y1 ? $along - $first : $first - $along)}]]
    }
    set name clk_trunk_[incr trunk_index]
    set buffer [clock_cell $trunk_buffer $name $point]
    [$buffer findITerm A] connect $net
    set net [clock_net $name]
    [$buffer findITerm Y] connect $net
    lappend ::trunk_nets $net
  }
  return $net
}

proc stages_for {length} {
  return [expr {max(1, int(ceil($length / $::trunk_segment - 1e-6)))}]
}

# The entry's trunk sinks are taken off the root net before the trunk is
# built; the first trunk buffer sits at the select's output.
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
foreach iterm $root_loads {
  $iterm disconnect
}

# SPINE
# North along the west strip, then east a little south of the centre line to
# the H-tree centre, where the root buffers drive the H-tree's arms. The
# west arm of level 1 runs back along the centre line itself, and with the
# spine on the same line the router took that arm in short jogs round it.
# The root sat 28 um west of the centre for a west arm that the router took
# round the statistics' wiring. With 7.5 um port strips the gates spread
# 35.7 ps at SS with the root there (route 9) and 28.3 ps with it at the
# centre (route 10), the west gates 16 and 22 ps after the east ones and the
# top gate earliest, so the root sits at the centre (root_offset) and the
# spread stays open.
set core [$block getCoreArea]
set west_lane_edge [to_um [expr {min([[[$block findInst u_lane0] getBBox] xMin], [[[$block findInst u_lane4] getBBox] xMin])}]]
set strip_x [expr {([to_um [$core xMin]] + $west_lane_edge) / 2.0}]
set net [trunk_path $root_net $entry_point $entry_point 1]
set spine_start [list $strip_x [lindex $entry_point 1]]
set spine_end [list [expr {[lindex $centre 0] - $root_offset}] [expr {[lindex $centre 1] - $spine_offset}]]
set net [trunk_path $net $spine_start $spine_end [stages_for [distance $spine_start $spine_end]] 0 1]

# ROOT
# The root is three trunk buffers side by side on the spine's last net, one
# for each arm (west, east, and the ninth branch), so that every trunk net
# has one driver and one load and its length bound holds it to its line. One
# root buffer for all three arms made one net of three branches, whose bound
# counted only the sum: the router took the west arm 30 um off the centre
# line and back inside it, and the west gates came 10 ps late.
set root_nets [dict create]
foreach arm {west east ninth} {
  dict set root_nets $arm [trunk_path $net $spine_end $spine_end 1]
}

# LEVELS
set level1_stages [stages_for $level1]
set level2_stages [stages_for $level2]
set level3_stages [stages_for $level3]
set gate_nets [dict create]
foreach side {0 1} {
  set pair_point [list [lindex $pair_x $side] [lindex $centre 1]]
  set pair_net [trunk_path [dict get $root_nets [expr {$side ? "east" : "west"}]] $centre $pair_point $level1_stages]
  foreach row {north south} {
    set row_y [expr {$row eq "north" ? $north_y : $south_y}]
    set row_point [list [lindex $pair_x $side] $row_y]
    set row_net [trunk_path $pair_net $pair_point $row_point $level2_stages 1 1]
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set gate_point [list [lindex $column_x $column] $row_y]
      set lane [expr {$row eq "north" ? $column : $column + 4}]
      set gate_net [trunk_path $row_net $row_point $gate_point $level3_stages 0]
      [[dict get $lane_gates $lane] findITerm CLK] connect $gate_net
      dict set gate_nets $lane $gate_net
    }
  }
}

# NINTH BRANCH
# The top gate's branch has the same cells and wire length as a lane gate's.
# Its first run goes straight north from the root to the fan-out channel, so
# that on the root net it branches at the driver. A sink off to one side lets
# the router share that arm's first stretch with the west arm, which loaded
# the west side of the root: the west gates came 40 to 50 ps after the east
# ones once routed. The second run takes the rest of the level-1 length and
# the level-2 length, and ends the level-3 length from the top gate.
set top_point [pin_centre [$top_gate findITerm CLK]]
set ninth_start [list [lindex $spine_end 0] $north_y]
set ninth_net [trunk_path [dict get $root_nets ninth] $spine_end $ninth_start [stages_for $level2] 1 1]
set ninth_run [expr {$level1}]
set best ""
set best_error 1e9
set steps [expr {int($ninth_run)}]
foreach {sign_x sign_y} {1 1 -1 1 -1 -1 1 -1} {
  for {set step 0} {$step < $steps} {incr step} {
    set part [expr {$ninth_run * $step / $steps}]
    set point [list [expr {[lindex $ninth_start 0] + $sign_x * ($ninth_run - $part)}] \
      [expr {[lindex $ninth_start 1] + $sign_y * $part}]]
    set error [expr {abs([distance $point $top_point] - $level3) + 0.01 * abs([lindex $point 1] - [lindex $centre 1])}]
    if {$error < $best_error} {
      set best_error $error
      set best $point
    }
  }
}
set ninth_net [trunk_path $ninth_net $ninth_start $best [stages_for $ninth_run]]
set top_net [trunk_path $ninth_net $best $top_point $level3_stages 0]
[$top_gate findITerm CLK] connect $top_net
dict set gate_nets top $top_net
puts [format "trunk: ninth branch bends at (%.2f, %.2f) um, %.2f um from the top gate" \
  [lindex $best 0] [lindex $best 1] [distance $best $top_point]]

# LEAF GROUPS
# Below each gate, the top's sinks move to nets of their own behind pad
# buffers, the register stores' gates apart from the registers and banks,
# since the tree builder does not balance a gated branch against the rest; a
# lane gate keeps only the lane's clock pin. Each gate's ungated
# flops (enable, wake synchronizer, enable change) take a tap beside the gate,
# and the entry's flops a tap beside the select. Each group's latency is set
# later by a delay chain ahead of its pad buffer. A store group's own gates
# and trees put it last behind its gate, so its pad is a fast one.
set leaf_groups {}
proc leaf_group {name driver_net point loads} {
  global pad_buffer store_pad_buffer leaf_groups
  if {[llength $loads] == 0} {
    return
  }
  set pad [clock_cell [expr {[regexp {^(store|far)_} $name] ? $store_pad_buffer : $pad_buffer}] clk_${name}_pad $point]
  [$pad findITerm A] connect $driver_net
  set net [clock_net clk_$name]
  [$pad findITerm Y] connect $net
  move_loads $loads $net
  lappend leaf_groups [list $name $pad $net]
  return $net
}

# Where a sink's clock leads: its own place, or the mean place of the sinks
# behind a register store's gate
proc sink_point {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [pin_centre $iterm]
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [pin_centre $load] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [pin_centre $iterm]}]
}

set gates [dict merge $lane_gates [dict create top $top_gate]]

# SPREAD STORES
# A register store whose registers the placer spread wide gets a copy of its
# gate for each cluster of them, placed at the cluster, or its own tree would
# make it the latest sink of the core clock.
proc span {iterms} {
  set xs [lsort -real [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]]
  set ys [lsort -real [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc clusters {iterms} {
  lassign [span $iterms] width height
  if {$width + $height <= $::store_span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [pin_centre $a] $axis] < [lindex [pin_centre $b] $axis] ? -1 : 1}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact [dict values $gates] $inst] >= 0 || $inst eq $ctl_gate} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [clusters $loads]

  # The gate moves to the middle of the registers it keeps, or its own tree
  # runs out to them behind it: one that the placer left 77 um from its
  # registers came 60 ps after the other stores.
  set cluster [lindex $groups 0]
  set x 0.0
  set y 0.0
  foreach iterm $cluster {
    lassign [pin_centre $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $cluster]}]
    set y [expr {$y + $load_y / [llength $cluster]}]
  }
  set gap [distance [pin_centre [$inst findITerm GCLK]] [list $x $y]]
  if {$gap > $store_gate_reach} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    puts [format "trunk: %s moved %.0f um to its registers" [$inst getName] $gap]
  }

  set copy 0
  foreach cluster [lrange $groups 1 end] {
    set name "[$inst getName]_copy[incr copy]"
    set x 0.0
    set y 0.0
    foreach iterm $cluster {
      lassign [pin_centre $iterm] load_x load_y
      set x [expr {$x + $load_x / [llength $cluster]}]
      set y [expr {$y + $load_y / [llength $cluster]}]
    }
    set gate_copy [clock_cell [[$inst getMaster] getName] $name [list $x $y]]
    set ::clock_cells [lrange $::clock_cells 0 end-1]
    foreach pin {CLK ENA SE} {
      [$gate_copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [clock_net $name]
    [$gate_copy findITerm GCLK] connect $net
    move_loads $cluster $net
  }
  if {$copy > 0} {
    puts "trunk: [$inst getName] copied $copy times for [llength $loads] registers"
  }
}
set gate_prefixes [dict create]
dict for {key gate} $gates {
  dict set gate_prefixes $key [regsub {\.u_icg\.u_cell$} [$gate getName] {}]
}
set top_enable [enable_flop [$top_gate findITerm ENA]]

# The ctl_clk gate and its toggle flop stay at the root, with no tree ahead of
# them, so that ctl_clk can come as near the core leaves as its tree allows. The
# reset synchronizers of each lane region and of the statistics sit beside
# their gates and take the free tap there: on the entry's tree, which spans the
# die, they came 50 to 60 ps before the lane registers once routed.
set free_loads [dict create]
foreach iterm $root_loads {
  set inst [$iterm getInst]
  set owner entry
  dict for {key prefix} $gate_prefixes {
    if {$key ne "top" && [string first "$prefix." [$inst getName]] == 0} {
      set owner $key
    }
  }
  if {$inst eq $top_enable} {
    set owner top
  }
  if {[regexp {g_region\\?\[(\d)} [$inst getName] -> lane]} {
    set owner $lane
  }
  if {[string match *u_centre_rst_sync.* [$inst getName]]} {
    set owner top
  }
  if {[regexp {ctl_divide|ctl_rst_root_seen} [$inst getName]] || $inst eq $ctl_gate} {
    set owner divider
  }
  if {[lsearch -exact [dict values $gates] $inst] < 0} {
    dict lappend free_loads $owner $iterm
  }
}

# A register that the placer put far from its lane gate (one whose output
# synthesis shared between lanes, say) is moved beside the gate, or the tree
# would wait for it everywhere; any other far sink goes on a group of its own.
dict for {key gate} $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set point [pin_centre [$gate findITerm GCLK]]
  set loads {}
  set store_loads {}
  set far_loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "jam_lane"} {
      continue
    }
    set reach [distance $point [sink_point $iterm]]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && ($key eq "top" || $reach <= $far_sink)} {
      lappend store_loads $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {$key ne "top" && $reach > $far_sink && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set inst [$iterm getInst]
      $inst setLocation [to_dbu [lindex $point 0]] [to_dbu [lindex $point 1]]
      puts [format "trunk: %s moved %.0f um to its gate" [$inst getName] $reach]
      lappend loads $iterm
    } elseif {$key ne "top" && $reach > $far_sink} {
      lappend far_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
  leaf_group gate_$key $gated_net $point $loads
  leaf_group store_$key $gated_net $point $store_loads
  leaf_group far_$key $gated_net $point $far_loads
  if {[dict exists $free_loads $key]} {
    leaf_group free_$key [dict get $gate_nets $key] $point [dict get $free_loads $key]
  }
}
leaf_group entry $root_net $entry_point [dict get $free_loads entry]

# ctl_clk's gate and its toggle flop take the root through one small buffer,
# since the gate's clock pin (5.9 fF) on the root itself slowed the root's
# edge into the trunk by some 20 ps at SS.
set ctl_entry [clock_cell $entry_buffer clk_ctl_entry [pin_centre [$ctl_gate findITerm CLK]]]
[$ctl_entry findITerm A] connect $root_net
set ctl_entry_net [clock_net clk_ctl_entry]
[$ctl_entry findITerm Y] connect $ctl_entry_net
move_loads [dict get $free_loads divider] $ctl_entry_net

set ctl_net [[$ctl_gate findITerm GCLK] getNet]
set ctl_loads {}
set store_loads {}
foreach iterm [$ctl_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend store_loads $iterm
  } else {
    lappend ctl_loads $iterm
  }
}
leaf_group ctl $ctl_net [pin_centre [$ctl_gate findITerm GCLK]] $ctl_loads
leaf_group store_ctl $ctl_net [pin_centre [$ctl_gate findITerm GCLK]] $store_loads

# SCAN CLOCK
# In the shift mode scan_clk reaches the core tree through the core select at
# the trunk root, ctl_clk's tree through the same select and ctl_clk's gate,
# and each lane's port tree through that lane's port clock select. The port
# gets a root buffer at its pin, and each kind of select a branch of its own
# from it: the core select's sets the shift arrivals, and the port selects'
# branch is balanced so that the port registers meet the core leaves. The
# buffers that served the selects before are removed: setup repair had left
# 16 of them on the way to the core select, 850 ps, which the shift mode's
# 5% derates turned into a 140 ps spread between early and late arrivals.
set port_selects [lmap cell [get_cells -hierarchical *port_clk_mux*u_select] {$block findInst [get_full_name $cell]}]
set scan_selects [concat [list $entry_select] $port_selects]
set scan_port_net [[$block findBTerm scan_clk] getNet]
set old_nets {}
foreach inst $scan_selects {
  set net [[$inst findITerm B1] getNet]
  if {$net ne $scan_port_net} {
    lappend old_nets [$net getName]
  }
  [$inst findITerm B1] disconnect
}

set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_point [list [expr {max([to_um [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}]], 3.0)}] \
  [to_um [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]]]
set scan_root [clock_cell $entry_buffer clk_scan_0 $scan_point]
[$scan_root findITerm A] connect $scan_port_net
set scan_root_net [clock_net clk_scan_0]
[$scan_root findITerm Y] connect $scan_root_net

# The core select's branch runs 370 um from the port to the select, and is
# repeated like the trunk, so that its delay is made of cells as the port
# selects' branch is and the two scale alike between corners. As one wire
# behind the root buffer its delay kept most of its SS value at FF (180 ps
# at SS, 143 ps at FF), while the port selects' tree of cells sped up, and
# the port registers came 126 ps before the core leaves in the shift mode at
# FF (flat hold -86.0 ps, change C4).
set select_point [pin_centre [$entry_select findITerm A1]]
set scan_core_net [trunk_path $scan_root_net $scan_point $select_point [stages_for [distance $scan_point $select_point]] 0]
leaf_group scan_core $scan_core_net $select_point [list [$entry_select findITerm B1]]
leaf_group scan_ports $scan_root_net $scan_point [lmap inst $port_selects {$inst findITerm B1}]

# Nets are found again by name, since one old net can lie behind another and
# go with it.
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && $net ne $scan_port_net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set dead [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $dead
  }
}

# CTL_CLK_OUT
# The forwarded clock leaves from a pad of its own, which the balance moves
# onto a leaf of ctl_clk's tree near the registers' mean arrival, so that the
# fabric and the tester see the registers' phase in both modes rather than
# the gate's.
set ctl_out_port [$block findBTerm ctl_clk_out]
set ctl_out_pin [[lindex [$ctl_out_port getBPins] 0] getBBox]
set ctl_out_point [list [to_um [expr {([$ctl_out_pin xMin] + [$ctl_out_pin xMax]) / 2}]] \
  [to_um [expr {([$ctl_out_pin yMin] + [$ctl_out_pin yMax]) / 2}]]]
set ctl_out_point [list [expr {max([lindex $ctl_out_point 0], 3.0)}] [lindex $ctl_out_point 1]]
set ctl_out_pad [clock_cell $pad_buffer clk_ctl_out_pad $ctl_out_point]
[$ctl_out_pad findITerm A] connect $ctl_net
set ctl_out_net [clock_net clk_ctl_out]
[$ctl_out_pad findITerm Y] connect $ctl_out_net
set ctl_out_old [$ctl_out_port getNet]
$ctl_out_port disconnect
$ctl_out_port connect $ctl_out_net

# The port's old net keeps the port's name; written so, it would drive the
# port a second time (route 9's netlist did, from the port buffer). It is
# renamed, and a port buffer left without a load goes with it.
if {$ctl_out_old ne "NULL" && [$ctl_out_old getName] eq "ctl_clk_out"} {
  $ctl_out_old rename ctl_clk_out_old
  set driver [$ctl_out_old getFirstOutput]
  if {[llength [$ctl_out_old getITerms]] == 1 && $driver ne "NULL" &&
      [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $ctl_out_old
  }
}
lappend leaf_groups [list ctl_out $ctl_out_pad $ctl_out_net]

# MAC SLICES
# Each port clock select drives its lane's port_clk pin straight, and the MAC
# slice beside it behind two pads, one for the ingress slice and one for the
# slice's reset synchronizer and busy flop, whose chains the balance sets
# against the lane's own port registers (the ingress slice rx_slice_lead
# earlier).
foreach inst $port_selects {
  regexp {\[(\d)} [$inst getName] -> lane
  set select_net [[$inst findITerm Y] getNet]
  set loads [dict create rx {} tx {}]
  set sums [dict create rx {0.0 0.0} tx {0.0 0.0}]
  foreach iterm [$select_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set side [expr {[string match *u_rx_slice* [[$iterm getInst] getName]] ? "rx" : "tx"}]
    dict lappend loads $side $iterm
    lassign [pin_centre $iterm] load_x load_y
    lassign [dict get $sums $side] sum_x sum_y
    dict set sums $side [list [expr {$sum_x + $load_x}] [expr {$sum_y + $load_y}]]
  }
  foreach side {rx tx} {
    set count [llength [dict get $loads $side]]
    if {$count == 0} {
      error "trunk: no $side slice registers on lane $lane's port clock"
    }
    lassign [dict get $sums $side] sum_x sum_y
    leaf_group port_${side}_$lane $select_net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [dict get $loads $side]
    puts "trunk: lane $lane's $side slice, $count clock pins behind their pad"
  }

  # The lane's port_clk pin gets a pad too, so that its chain can hold the
  # lane back where its slices' tree comes later than the lane's own.
  set lane_pin [[$block findInst u_lane$lane] findITerm port_clk]
  leaf_group lane_port_$lane $select_net [pin_centre $lane_pin] [list $lane_pin]
}

# Nets for the tree builder: the groups and every gated net below them
set tree_nets [lmap group $leaf_groups {expr {[regexp {^(ctl_out|lane_port_\d|scan_core)$} [lindex $group 0]] ? [continue] : [[lindex $group 2] getName]}}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact [dict values $gates] $inst] < 0 && $inst ne $ctl_gate} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "trunk: [llength $clock_cells] cells, [llength $leaf_groups] leaf groups, [llength $tree_nets] nets for the tree builder"

# TRUNK WIRES
# M6 and M7 take only the widths of their width table (0.032, then 0.16 um
# and up). The trunk keeps the least width, which sign-off's extraction and
# the flow's price alike (flow/top/routing.tcl), and double spacing from its
# neighbours.
create_ndr -name trunk_spaced -width [list M6 $trunk_width M7 $trunk_width] \
  -spacing [list M6 $trunk_spacing M7 $trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr trunk_spaced -net [$net getName]
}

# Each trunk net keeps to the trunk's layers and is routed ahead of the
# signals, giving way last, within a tenth over the sum of its loads'
# distances, since the west arm of level 1 was routed in short jogs through
# the signals of the centre channel and came 18 ps after the straight east
# arm. The bounds go to the router through the flow's hooks.
set bounds [dict create]
foreach net $trunk_nets {
  set driver [pin_centre [$net getFirstOutput]]
  set length 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set length [expr {$length + [distance $driver [pin_centre $iterm]]}]
    }
  }
  dict set bounds [$net getName] [expr {1.1 * $length}]
}
if {[info procs net_routing_bounds] eq ""} {
  error "trunk: the flow's hooks give no net_routing_bounds, so the trunk would route unbounded"
}
net_routing_bounds $trunk_layers $bounds
