set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# SIZE
# The width is fixed by the stack of four lanes across the die; the height
# follows the synthesized cell area at the starting utilization, in whole
# pairs of rows so that both rails end the core alike. Flops are counted at
# the size of the scan twins that replace them after the floorplan, so the
# utilization holds once scan is in (it adds about 12%).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {floor(($lane_width - 2 * $core_margin) / $site_width) * $site_width}]
set rows [expr {2 * int(ceil($cell_area / $core_utilization / $core_width / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set die_width $lane_width
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $cell_area $die_width $die_height $core_width $core_height $rows]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
