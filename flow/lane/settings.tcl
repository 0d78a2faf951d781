# ROUTING
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layers    {M3 M5}

# CELLS
# The scan flops and clock gates are placed by script only, and the fractional
# drives crowd pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set port_buffer BUFx4_ASAP7_75t_R

# FLOORPLAN
set core_utilization 0.54
# Four lanes, three 10 um channels and the 15 um west strip span the die's
# width, and two lanes, two SRAM rows and the channels its height; a 2:1 die
# then needs w = (101.5 + sqrt(101.5^2 + 4A)) / 2 for a lane of area A. At the
# synthesized size (about 14,900 um2 at 54%) that is 183.6 um.
set lane_width       183.6
set core_margin      1.08
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_R

# SCAN
# Chains 0 to 2 are on the core clock tree and chain 3 on the port clock tree.
set scan_chains {
  {0 core_clk}
  {1 core_clk}
  {2 core_clk}
  {3 port_clk}
}
set scan_band_height 4.0
set scan_excluded {}

# PLACEMENT
set place_density 0.62
set setup_margin  0
