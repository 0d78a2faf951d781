# MAC SIDE
# The MAC streams, the admit flag for the top's MAC slice, the port clock and
# reset and the lane's scan ports face the outer edge: north as placed for
# lanes 0 to 3, and south for lanes 4 to 7, which are the same abstract
# mirrored (MX). The top lines its MAC pins and slices up with these, and its
# port strip has room for the slices only across the lane's whole width, so
# the pins are spread evenly over it: scan at the two ends, the ingress
# stream in the west half, the clock and reset in the middle and the egress
# stream in the east half. Left to the pin placer, they crowded into 70 um
# beside the FIFOs and the top's port strip overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set mac_pitch 0.048
set mac_offset 0.012
set mac_pin_width 0.024
set mac_pin_depth 0.084

proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread_pins {names from to} {
  global edge_y mac_pitch mac_offset mac_pin_width mac_pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / double(max(1, $count - 1))}]
  set index 0
  foreach name $names {
    set x [expr {$from + $index * $step}]
    set track [expr {int(round(($x - $mac_offset) / $mac_pitch))}]
    place_pin -pin_name $name -layer M5 -location [list [expr {$mac_offset + $track * $mac_pitch}] [expr {$edge_y - $mac_pin_depth / 2.0}]] \
      -pin_size [list $mac_pin_width $mac_pin_depth]
    incr index
  }
}

set ingress [concat [bus_names rx_tdata 128] [bus_names rx_tkeep 16] rx_tlast rx_tuser rx_tvalid rx_tready rx_admit]
set egress [concat [bus_names tx_tdata 128] [bus_names tx_tkeep 16] tx_tlast tx_tuser tx_tvalid tx_tready]
spread_pins [concat [bus_names scan_in 4] [bus_names scan_out 2]] 1.0 4.0
spread_pins $ingress 5.0 [expr {$edge_width / 2.0 - 1.5}]
spread_pins {port_clk port_rst_n} [expr {$edge_width / 2.0 - 0.5}] [expr {$edge_width / 2.0 + 0.5}]
spread_pins $egress [expr {$edge_width / 2.0 + 1.5}] [expr {$edge_width - 5.0}]
spread_pins [concat [list "scan_out\[2\]" "scan_out\[3\]"] scan_en scan_mode] [expr {$edge_width - 4.0}] [expr {$edge_width - 1.0}]

# CORE SIDE
# The south edge faces the lane's three banks, which the top centres under the
# lane, west to east:
#   delay bank 0 (MY) | delay channel | delay bank 1 (R0) | state channel | state bank (R0)
# With a 145 um lane that puts the delay channel at about 52 to 64 um and the
# state channel at about 81 to 93 um from the lane's west edge. Each group of
# pins spans the banks it serves, and the registers' ports take the ends:
#   mgmt_*                         1 to 34 um    register block (west)
#   dly_*                          35 to 79 um   delay banks and controller
#   core_clk, core_rst_n           79 to 81 um   the lane's gate, centred
#   st_*                           81 to 110 um  state bank
#   cfg_*, stat_*, rx_waiting      110 to 144 um statistics and registers
# The mirrored lanes keep the same order from west to east.
proc core_group {patterns from to} {
  global lane_width
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports \
    -region bottom:[expr {$from * $lane_width / 145.0}]-[expr {$to * $lane_width / 145.0}]
}
core_group {mgmt_*} 1.0 34.0
core_group {dly_*} 35.0 79.0
core_group {core_clk core_rst_n} 79.0 81.0
core_group {st_*} 81.0 110.0
core_group {cfg_* stat_* rx_waiting} 110.0 144.0

# The lane routes on M1 to M6, so its pins sit on the vertical layers M3 and M5.
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
