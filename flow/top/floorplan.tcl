set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}

proc snap {microns step} {
  return [expr {floor($microns / $step + 1e-6) * $step}]
}

# LANES AND BANKS BY QUERY
set lane_names {}
foreach cell [get_cells -filter "ref_name == jam_lane" *] {
  lappend lane_names [get_full_name $cell]
}
set lane_names [lsort -dictionary $lane_names]
if {[llength $lane_names] != 8} {
  error "floorplan: found [llength $lane_names] jam_lane instances, expected 8"
}

set lane_master [[$block findInst [lindex $lane_names 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# BANDS
set row_height 0.27
set site_width 0.054
# The port strips hold the MAC slices as well as the port buffers.
set port_strip 7.5
set fanout_channel 15.0
set centre_channel 20.0
set west_strip 15.0
set east_margin 5.0
set lane_channel 10.0
set lane_channel_max 12.0
set pin_channel 12.0

# Two rows more than the stack leave room for rounding the bands to rows.
set stack_height [expr {2 * ($port_strip + $lane_height + $fanout_channel + $bank_height) + $centre_channel + 2 * $row_height}]
set row_width [expr {$west_strip + 4 * $lane_width + 3 * $lane_channel + $east_margin}]

# The die is held to 2:1. Spare width widens the lane channels up to their
# limit and then the east margin; spare height goes to the centre channel.
# place_macro moves a lane by up to a track to put its pins on tracks, so the
# channels stop a quarter micron short of their limit.
set track_allowance 0.25
if {2 * $stack_height >= $row_width} {
  set die_height [snap [expr {$stack_height + $row_height - 1e-6}] $row_height]
  set spare [expr {2 * $die_height - $row_width}]
  set widen [expr {min($spare / 3.0, $lane_channel_max - $track_allowance - $lane_channel)}]
  set lane_channel [expr {$lane_channel + $widen}]
} else {
  set die_height [snap [expr {$row_width / 2.0 + $row_height - 1e-6}] $row_height]
}
set die_width [expr {2 * $die_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# LANE PLACEMENT
# Lanes 0 to 3 face their MAC pins north (R0), lanes 4 to 7 south (MX).
# Whole sites between lane origins, rounded down, keep every channel within its limit.
set lane_step [snap [expr {$lane_width + $lane_channel}] $site_width]
set lane_y_north [snap [expr {$die_height - $port_strip - $lane_height}] $row_height]
set lane_y_south [snap [expr {$port_strip + $row_height - 1e-6}] $row_height]
set bank_y_north [snap [expr {$lane_y_north - $fanout_channel - $bank_height}] $row_height]
set bank_y_south [snap [expr {$lane_y_south + $lane_height + $fanout_channel + $row_height - 1e-6}] $row_height]

set lane_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend lane_x [expr {[snap [expr {$west_strip + $site_width - 1e-6}] $site_width] + $column * $lane_step}]
}

foreach name $lane_names {
  regexp {(\d+)$} $name -> lane
  set column [expr {$lane % 4}]
  if {$lane < 4} {
    place_macro -macro_name $name -location [list [lindex $lane_x $column] $lane_y_north] -orientation R0
  } else {
    place_macro -macro_name $name -location [list [lindex $lane_x $column] $lane_y_south] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# BANK PLACEMENT
# Each bank is told by the lane pin that its read data reaches: st_rdata for
# the state bank, dly_rd_data[127:0] and [255:128] for the two delay banks.
proc bank_role {inst} {
  set net [[$inst findITerm {rd_out[0]}] getNet]
  set seen {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master getName] eq "jam_lane"} {
          set pin [[$iterm getMTerm] getName]
          if {[regexp {^st_rdata} $pin]} {
            return [list [$load getName] state]
          }
          if {[regexp {^dly_rd_data\[(\d+)\]} $pin -> bit]} {
            return [list [$load getName] [expr {$bit < 128 ? "delay_a" : "delay_b"}]]
          }
        } elseif {[$master getType] eq "CORE"} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set bank_names {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  lappend bank_names [get_full_name $cell]
}
if {[llength $bank_names] != 24} {
  error "floorplan: found [llength $bank_names] banks, expected 24"
}

# Group of three per lane, centred under it, every pin edge facing a channel:
#   delay bank a (pins east) | delay channel | delay bank b (pins west) | state channel | state bank (pins west)
set group_width [expr {3 * $bank_width + 2 * $pin_channel}]
set bank_offset [dict create \
  delay_a 0.0 \
  delay_b [expr {$bank_width + $pin_channel}] \
  state [expr {2 * ($bank_width + $pin_channel)}]]
set north_orient [dict create delay_a MY delay_b R0 state R0]
set south_orient [dict create delay_a R180 delay_b MX state MX]

set placed {}
foreach name $bank_names {
  set inst [$block findInst $name]
  set role [bank_role $inst]
  if {$role eq ""} {
    error "floorplan: bank $name reaches no lane read-data pin"
  }
  lassign $role lane_name kind
  if {[dict exists $placed $lane_name,$kind]} {
    error "floorplan: lane $lane_name has two $kind banks"
  }
  dict set placed $lane_name,$kind $name
  regexp {(\d+)$} $lane_name -> lane
  set column [expr {$lane % 4}]
  set group_x [expr {[lindex $lane_x $column] + ($lane_width - $group_width) / 2.0}]
  set x [snap [expr {$group_x + [dict get $bank_offset $kind]}] $site_width]
  if {$lane < 4} {
    place_macro -macro_name $name -location [list $x $bank_y_north] -orientation [dict get $north_orient $kind]
  } else {
    place_macro -macro_name $name -location [list $x $bank_y_south] -orientation [dict get $south_orient $kind]
  }
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The top crosses a lane on M7 only. The blockage stops 1 um inside the lane
# edge so that the lane's own pins stay reachable.
set lane_pin_depth 1.0
foreach name $lane_names {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + [to_dbu $lane_pin_depth]}] [expr {[$box yMin] + [to_dbu $lane_pin_depth]}] \
      [expr {[$box xMax] - [to_dbu $lane_pin_depth]}] [expr {[$box yMax] - [to_dbu $lane_pin_depth]}]
  }
}

# The channels between lanes are kept for wiring. The blockage is soft, so
# that the taps and end caps of their rows stay legal.
foreach y [list $lane_y_north $lane_y_south] {
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[lindex $lane_x $column] + $lane_width}]
    set x2 [lindex $lane_x [expr {$column + 1}]]
    create_blockage -soft -region [list $x1 $y $x2 [expr {$y + $lane_height}]]
  }
}

# ROWS AND TAPS
set macro_halo_x 1.0
set macro_halo_y 0.54
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um, lane channel %.3f um, centre channel %.3f um, east margin %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_channel \
  [expr {$bank_y_north - $bank_y_south - $bank_height}] \
  [expr {$die_width - [lindex $lane_x 3] - $lane_width}]]

# A lane of the same area whose width exceeds its height by this much fills
# the 2:1 die with no spare band.
set excess [expr {($stack_height - 2 * $lane_height) / 2.0 - ($row_width - 4 * $lane_width) / 4.0}]
set matched_width [expr {($excess + sqrt($excess * $excess + 4 * $lane_width * $lane_height)) / 2.0}]
puts [format "floorplan: a %.1f x %.1f um lane of the same area would leave no spare band" \
  $matched_width [expr {$lane_width * $lane_height / $matched_width}]]
