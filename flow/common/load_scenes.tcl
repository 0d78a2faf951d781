set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set stage     $::env(STAGE)
set results   $::env(RESULTS_DIR)
set reports   $results/reports
set platform  $::env(PLATFORM_DIR)
file mkdir $reports

source flow/common/report.tcl
source $level_dir/settings.tcl
source $level_dir/routing.tcl

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# LIBRARIES
# Setup is timed at SS and hold at SS and FF. The FF SIMPLE group has a later
# release beside the first; only the first is read, as at SS.
foreach corner $scene_corners {
  set libraries($corner) {}
  foreach vt $::env(VT_FLAVOURS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      lappend libraries($corner) [lindex $files 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    lappend libraries($corner) [string map [list _SS $corner] $lib]
  }
  foreach lib $libraries($corner) {
    read_liberty $lib
  }
}

# DESIGN
read_db $::env(STAGE_INPUT)

# MODES AND SCENES
# Both modes are timed at every step, so that hold repair also sees the scan
# paths of the shift mode.
set mode_sdc [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
proc read_modes {} {
  global mode_sdc
  dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
  }
}
read_modes
dict for {mode sdc} $mode_sdc {
  foreach corner $scene_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}

source $platform/setRC.tcl
set_dont_use $dont_use
if {[info exists repair_cells]} {
  unset_dont_use $repair_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# BEHIND THE TREE
# The constraints are read again once the tree stands and wires are
# estimated, so that each port's delay counts from the register nearest the
# mean clock arrival at every corner.
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# PORT BUFFERS
# Every input that switches meets a buffer first. Repairs may take a port's
# buffer away, so one is put back after each repair and kept from later ones.
proc buffer_bare_inputs {} {
  global port_buffer
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -regexp $loads {^BUF}]] > 0} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      puts "port buffer: [get_full_name $buffer] at [$bterm getName]"
    }
  }
}

if {[file exists $::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)
}
