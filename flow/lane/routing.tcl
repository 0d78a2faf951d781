# TIMING SCENES
set scene_corners {SS FF}

# CLOCK TREE
# SLVT buffers keep the lane's insertion near its 170 ps share, for about
# 0.6% of the cells. Clock wires are estimated as M5, on which the tree runs,
# in place of the platform's thin-layer value.
set clock_buffers     {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    15
set hold_margin       2

# GLOBAL ROUTE
set route_adjustment  0.25
set route_start_slack -20

# DETAILED ROUTE
set top_routing_layer M6

# FINISH
# Decap fills the larger gaps and plain filler the rest, so every row is full.
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
