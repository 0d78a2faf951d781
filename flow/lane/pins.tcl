# MAC SIDE
# The MAC streams, the admit flag for the top's MAC slice, the port clock and
# reset and the lane's scan ports face the
# outer edge: north as placed for lanes 0 to 3, and south for lanes 4 to 7,
# which are the same abstract mirrored (MX).
set mac_side [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid rx_tready rx_admit
                         port_clk port_rst_n scan_*
                         tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid tx_tready}]
set_io_pin_constraint -pin_names $mac_side -region top:*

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
