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
# Each lane's MAC, clock, reset and scan pins lie over or under that lane.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jam_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> lane
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set edge [expr {$lane < 4 ? "top" : "bottom"}]
  set first_chain [expr {8 + 4 * $lane}]
  set chains {}
  for {set chain $first_chain} {$chain < $first_chain + 4} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set names [port_names [concat "rx${lane}_*" "tx${lane}_*" "port_clk_$lane" "port_rst_n_$lane" $chains]]
  if {[llength $names] != 306} {
    error "pins: lane $lane has [llength $names] ports, expected 306"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $x1 $x2]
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
