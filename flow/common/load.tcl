set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set stage     $::env(STAGE)
set results   $::env(RESULTS_DIR)
set reports   $results/reports
set platform  $::env(PLATFORM_DIR)
set corner    $::env(CORNER)
file mkdir $reports

source flow/common/report.tcl
source $level_dir/settings.tcl

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

foreach vt $::env(VT_FLAVOURS) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
if {$::env(STAGE_INPUT) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(STAGE_INPUT)
}

# CONSTRAINTS
# Timing views are written without the driving cells of the ports, which the
# model would otherwise count into every arc.
foreach sdc $::env(SDC_FUNC) {
  if {[info exists without_driving_cells]} {
    set text ""
    set command ""
    set source [open $sdc]
    while {[gets $source line] >= 0} {
      append command $line "\n"
      if {[info complete $command]} {
        if {![regexp {^\s*set_driving_cell\M} $command]} {
          append text $command
        }
        set command ""
      }
    }
    close $source
    file mkdir $results/views
    set sdc $results/views/[file rootname [file tail $sdc]]_no_driver.sdc
    set copy [open $sdc w]
    puts -nonewline $copy $text
    close $copy
  }
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[file exists $::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)
}
