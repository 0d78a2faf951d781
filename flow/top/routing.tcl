# TIMING SCENES
set scene_corners {SS FF}

# TRUNK
# Every stage of the trunk is the same buffer, so that each gate sees the same
# cells. The trunk runs about 980 um to a gate, so it takes SLVT buffers on
# M6 and M7 at the least width with double spacing. The extraction rules hold
# one width for each layer, so sign-off's extraction gives a wide wire the
# resistance of a narrow one: the trunk of 0.16 um wires in 200 um stages
# came 58 ps later at the gates at SS in sign-off's parasitics than in the
# flow's, which credit the width (route 11: 4 times the resistance on each
# trunk net; core_clk insertion 634.7 against 580.3 ps, trunk spread 39.3
# against 19.9 ps). At the least width both agree, within 2% on resistance,
# and stages of 100 um keep each narrow stage's wire delay short.
set trunk_buffer      BUFx12f_ASAP7_75t_SL
set trunk_segment     100.0
set trunk_layers      M6-M7
set trunk_width       0.032
set trunk_spacing     0.064
# The placement estimate of the narrow trunk comes late at the lanes' clock
# gates against the routed and extracted top (about 504 against 455 ps at SS,
# route 13), since it prices the wires at the layer's capacitance without
# their double spacing. The groups that skip the trunk (the entry's flops
# and the scan clock's port branch) therefore aim that much earlier
# than the lanes' estimate. With the wide trunk the estimate came 45 ps early;
# route 13 kept that margin, and the entry's flops came last of all sinks
# (core_clk insertion 676.1 ps, skew 106.4 ps).
set trunk_estimate_margin -48.0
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
# A register store whose registers span more than this (width plus height)
# gets a copy of its gate for each half of them. The statistics counters'
# registers span some 30 by 83 um, and with one gate and tree each, one of
# them came 24 ps after every other sink of core_clk (change C5, layout a).
set store_span        80.0
# A register store's gate further than this from the middle of its registers
# is moved there. At 50 um, statistics stores whose gates stood 20 to 50 um
# off came up to 36 ps after the top's other registers.
set store_gate_reach  20.0
# A chain stage of about 14 ps at SS: with 34 ps stages a group or store came
# up to half a stage late, and a late group cannot be mended.
set delay_buffer      BUFx3_ASAP7_75t_SL
# The forwarded clock's pad drives the pin from a leaf of ctl_clk's tree.
set ctl_out_buffer    BUFx12f_ASAP7_75t_SL
# In the shift mode the port selects' branch, a tree of the tree builder's
# long wires, comes earlier once routed against the core path than the
# placement estimate gives: with the port registers aimed at the core leaves
# their clock pins came 43 to 51 ps before the core registers' at SS, and the lanes' crossings from port
# to core registers missed hold by 29 to 39 ps while those from core to port
# registers met it by 14 to 20 ps (change C5, layout a). The branch aims this
# much later, near the middle of that window at SS; at FF, where the window is
# narrower, the port side still comes early.
set scan_ports_lag    30.0
# The ingress MAC slice clocks this much ahead of the lane's port registers.
# The slice's registers are the top's only ones on the port clock and set the
# MAC budgets' reference, so a lead buys the MAC inputs nothing and costs the
# slice-to-lane paths hold delay.
set rx_slice_lead     0.0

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
