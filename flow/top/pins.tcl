set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# LANE PORTS
# Each lane's MAC, clock, reset and scan pins lie over or under that lane,
# each straight above (or below) the lane pin that it leads to through the
# MAC slice, in the lane's order, on the next free M5 track two tracks apart.
# Left to the pin placer, which sees only the unplaced slices, their order
# crossed the lane's and the port strips overflowed.
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_width 0.024
set pin_depth 0.084
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jam_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> lane
  set first_chain [expr {8 + 4 * $lane}]
  set pairs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(rx|tx)_(.*)$} $pin -> side rest]} {
      set port "$side${lane}_$rest"
    } elseif {$pin in {port_clk port_rst_n}} {
      set port "${pin}_$lane"
    } elseif {[regexp {^scan_(in|out)\[(\d)\]$} $pin -> direction bit]} {
      set port "scan_$direction\[[expr {$first_chain + $bit}]\]"
    } else {
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pairs [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $port]
  }
  if {[llength $pairs] != 306} {
    error "pins: lane $lane has [llength $pairs] ports with a lane pin, expected 306"
  }
  set y [expr {$lane < 4 ? $die_height - $pin_depth / 2.0 : $pin_depth / 2.0}]
  set track -2
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair x port
    set track [expr {max($track + 2, int(round(($x - $pin_offset) / $pin_pitch)))}]
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {$pin_offset + $track * $pin_pitch}] $y] \
      -pin_size [list $pin_width $pin_depth]
  }
}

# WEST EDGE
# Clock and resets at the southwest corner, the register interface above
# them in the south half, the top's scan pins in the north half.
set corner_top 15.0
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n ctl_rst_n ctl_clk_out}] \
  -region [format "left:%.3f-%.3f" 5.0 $corner_top]
set_io_pin_constraint -pin_names [port_names {s_axil_*}] \
  -region [format "left:%.3f-%.3f" $corner_top $middle]

set top_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [port_names [concat scan_clk scan_mode scan_en $top_chains]] \
  -region [format "left:%.3f-%.3f" $middle [expr {$die_height - 5.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
