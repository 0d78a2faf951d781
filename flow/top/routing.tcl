# TIMING SCENES
set scene_corners {SS FF}

# TRUNK
# Every stage of the trunk is the same buffer, so that each gate sees the same
# cells. The trunk runs about 980 um to a gate, so it takes SLVT buffers (some
# forty cells) and double-width wires on M6 and M7. A stage drives at most
# this much wire: at placement, BUFx12f stages of up to 200 um reached the
# gates about 15 ps sooner than BUFx16f or BUFx24 stages of 150 um.
set trunk_buffer      BUFx12f_ASAP7_75t_SL
set trunk_segment     200.0
set trunk_layers      M6-M7
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_width       0.16
set trunk_spacing     0.072
# The placement estimate of the wide trunk came 45 ps early at the lanes'
# clock pins against the routed and extracted top (about 348 against 393 ps),
# so the groups that skip the trunk (the entry's flops, ctl_clk and the scan
# clock's port branch) aim that much later than the lanes' estimate.
set trunk_estimate_margin 45.0
set spine_offset      6.0
set root_offset       0.0
set regional_gate_cell ICGx8DC_ASAP7_75t_SL
set store_gate_cell   ICGx5_ASAP7_75t_SL
set select_cell       AO22x2_ASAP7_75t_SL
set entry_buffer      BUFx4_ASAP7_75t_SL

# Delay chains that bring each group of sinks to the lane's register latency.
# Sinks further than this from their lane gate are balanced apart.
set pad_buffer        BUFx4_ASAP7_75t_R
set store_pad_buffer  BUFx12f_ASAP7_75t_SL
set far_sink          150.0
# A chain stage of about 14 ps at SS: with 34 ps stages a group or store came
# up to half a stage late, and a late group cannot be mended.
set delay_buffer      BUFx3_ASAP7_75t_SL
# The forwarded clock's pad drives the pin from a leaf of ctl_clk's tree.
set ctl_out_buffer    BUFx12f_ASAP7_75t_SL
# The ingress MAC slice clocks this much ahead of the lane's port registers,
# within the port skew limit of 50 ps about the mean of both slices.
set rx_slice_lead     30.0

# CLOCK TREE
# Clock wires are estimated as M5, on which the trunk and trees mostly run, in
# place of the platform's thin-layer value. The trees take SLVT cells: with
# LVT the statistics' tree took 190 ps below its pad, and that group came
# last of all sinks, since a chain can only delay.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    25
set hold_margin       10
# Hold repair pads the MAC inputs, whose lane registers lie some 160 ps behind
# the lanes' clock pins, with about 20,000 buffers, beyond the default limit
# of a fifth of the cells; the limit left the divider's scan hop unrepaired.
set hold_buffer_percent 40

# REPAIR
# From the tree on, the scan flops may change size and flavour, as in the lane.
set repair_cells {SDFH*}

# GLOBAL ROUTE
set route_adjustment  0.25
# Detailed routing starts from any global route, so that the layout reaches
# GDS and every sign-off check while the clock misses are worked on.
set route_start_slack -400

# DETAILED ROUTE
set top_routing_layer M7

# FINISH
# Decap fills the larger gaps and plain filler the rest, so every row is full.
# Each flavour has its own, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
