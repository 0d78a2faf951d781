# TIMING SCENES
set scene_corners {SS FF}

# CLOCK TREE
# One SLVT buffer size throughout keeps the branches alike at SS and FF, which
# the ports' hold at FF and setup at SS both need, and the lane's insertion
# near its 170 ps share, for under 1% of the cells. Clock wires are estimated
# as M5, on which the tree runs, in place of the platform's thin-layer value.
set clock_buffers     {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    15
set hold_margin       2
set hold_buffer_percent 20

# REPAIR
# From the tree on, the scan flops may change size and flavour, since their
# clock-to-output and setup time bound the lane's port paths.
set repair_cells {SDFH*}

# GLOBAL ROUTE
set route_adjustment  0.25
set route_start_slack -20

# DETAILED ROUTE
set top_routing_layer M6

# FINISH
# Decap fills the larger gaps and plain filler the rest, so every row is full.
# Each flavour has its own, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
