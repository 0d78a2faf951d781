add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5/M6 straps follow the kit's own grid. M7 joins them to the
# M8/M9 mesh, which spans the whole die, lanes and bank rows included, and
# takes the current from the bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Cut pitches keep the V6 and V7 arrays at the rule's 45 nm spacing and the
# V8 arrays clear of the M8/M9 wide-metal rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lane brings its supply out on M6; M7 straps over it join the mesh. The
# core straps stop 0.54 um, a row's halo, short of the lane's MAC and core
# edges, where the router reaches the lane's M5 pins; straps that ran up to
# the edge left end-of-line and short markers there.
define_pdn_grid -name lane -macro -cells jam_lane -grid_over_boundary -voltage_domains CORE -starts_with POWER \
  -halo {0 0.54 0 0.54}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch 0.078

# BANKS
# The bank's supply pins are M4 bars across its width; M5 straps pick them up.
# The bank's M7 straps run to its north and south edges. Without a halo the
# core's M7 straps began 0.072 um past those ends, and the router marked the
# pairs that lined up for spacing. At a halo of 0.54 um the core's M5 straps
# no longer reached the rail of the row beside the bank, so it is half that.
define_pdn_grid -name bank -macro -cells fakeram_256x128 -grid_over_boundary -voltage_domains CORE -starts_with POWER \
  -halo {0 0.27 0 0.27}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid bank -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078


# M8 and M9 have no resistance in the kit's tables; the extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
