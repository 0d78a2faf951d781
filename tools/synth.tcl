set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_OUT)

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the kit's cells come
# before the macros, whose views are in ns.
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty {*}$libs
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Scan flops are swapped in after the floorplan, so every flop must have a scan
# twin: DFFHQx4 and DFFLQx4 have none. The fractional drives crowd pin access.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_*
  DFFLQN* DHL* DLL*
}

# DESIGN
read_rtl -top $level {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Registers keep their names and their stored polarity, and constant or equal
# ones stay, so the sign-off register check and the equivalence check can pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates of the kit stay as instantiated, also where the enable is
# constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
synthesize -stages $out.stages

# REPORTS
report_results > $out.results
report_cell_usage > $out.stat
report_checks -path_count 20 > $out.paths
report_estimate -path_count 4 > $out.estimate

# Kit cells by flavour; macros and black boxes are counted apart.
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set cells 0
set macros 0
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> tag]} {
    incr macros
    continue
  }
  dict incr counts $tag
  set area [expr {$area + [get_property $cell area]}]
  incr cells
}
set summary [open $out.summary w]
puts $summary "cells $cells"
puts $summary [format "area_um2 %.1f" $area]
puts $summary "macros $macros"
foreach tag {L R SL} {
  puts $summary [format "vt_%s %d %.1f%%" $tag [dict get $counts $tag] \
    [expr {$cells ? 100.0 * [dict get $counts $tag] / $cells : 0}]]
}
close $summary

write_netlist $out.v
