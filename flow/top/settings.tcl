# ROUTING
# The top routes on M2 to M7 and crosses the lanes on M7 alone. M8 and M9
# carry only the supply mesh.
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layers    {M5}

# CELLS
# The scan flops and clock gates are placed by script only, and the fractional
# drives crowd pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# SLVT waits for timing repair after legalization, which swaps it in on
# failing paths only.
set slvt_cells *_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_R

# FLOORPLAN
set core_margin  1.08
set tap_distance 25
set tap_cell     TAPCELL_ASAP7_75t_R

# SCAN
# The top's flops are on the core clock (behind the trunk and its nine
# gates), ctl_clk and the eight port clocks (the MAC slices). Each chain keeps
# to one of them. Each lane's MAC slices lead into that lane's port chain, so
# the chain from scan_in[11+4N] to scan_out[11+4N] passes both.
set scan_chains {
  {0 core_clk}
  {1 core_clk}
  {2 core_clk}
  {3 core_clk}
  {4 core_clk}
  {5 core_clk}
  {6 core_clk}
  {7 ctl_clk}
  {11 port_clk_0 u_lane0}
  {15 port_clk_1 u_lane1}
  {19 port_clk_2 u_lane2}
  {23 port_clk_3 u_lane3}
  {27 port_clk_4 u_lane4}
  {31 port_clk_5 u_lane5}
  {35 port_clk_6 u_lane6}
  {39 port_clk_7 u_lane7}
}
set scan_band_height 5.0

# The ctl_clk divider stays out of the chains. It is clocked at the trunk root,
# some 540 ps before the leaves, so any chain hop from it needs that much hold
# delay, and the shift mode does not use it, since ctl_clk's gate then passes
# every scan_clk edge.
set scan_excluded {u_clkctl.ctl_divide*}

# The MAC slices' registers that take the MAC inputs are scanned through
# selects of their own (scripts/scan_swap.tcl). The kit's scan flop checks
# hold on D with scan_en high, and those inputs' shift budgets count from a
# register some 450 ps down the scan clock's tree, which took 6,228 hold
# buffers. tx_tready goes straight into the lane, whose scan flop takes it.
set scan_select_ports {rx?_t*}

# PLACEMENT
set place_density 0.55
set setup_margin  0

# REPORTS
# The shared report by unit stops on an end that has no clock, which the
# bounded reset paths into the lanes' routed views give. The top's stages
# note the stop in that report and go on.
if {[info procs unit_report] ne "" && [info procs shared_unit_report] eq ""} {
  rename unit_report shared_unit_report
  proc unit_report {file} {
    if {[catch {shared_unit_report $file} message]} {
      set out [open $file a]
      puts $out "unit report stopped: $message"
      close $out
    }
  }
}
