# DATABASE
set database $::env(BUFFER_COUNT_DB)
set output   $::env(BUFFER_COUNT_OUT)
if {![file exists $database]} {
  error "buffer count: no database $database"
}
read_db $database
set block [ord::get_db_block]

# ADDED CELLS
# Each step names its cells, so the name tells the cause. Every pattern must
# match, or the steps have changed and the count would mislead.
set causes {
  hold      {^(hold|eco_hold_)\d+$}
  long_wire {^(load_slew|max_length)\d+$}
  setup     {^rebuffer\d+$}
  clock     {^clk(buf)?_}
  port      {^(input|output|port_buffer)\d+$}
}
set traced {hold long_wire setup}
set required {
  {^hold\d+$} {^load_slew\d+$} {^max_length\d+$} {^rebuffer\d+$}
  {^clkbuf_} {^clk_trunk_} {^input\d+$} {^output\d+$}
}

proc cause_of {inst} {
  global causes
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set cell [$master getName]
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAP_|PHY_EDGE_ROW)} $name]} {
    return physical
  }
  foreach {cause pattern} $causes {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

set count [dict create]
set matched [dict create]
foreach inst [$block getInsts] {
  set cause [cause_of $inst]
  set cause_of_inst($inst) $cause
  dict incr count $cause
  foreach pattern $required {
    if {[regexp $pattern [$inst getName]]} {
      dict incr matched $pattern
    }
  }
}
foreach pattern $required {
  if {![dict exists $matched $pattern]} {
    error "buffer count: no cell matches $pattern in $database"
  }
}
if {![dict exists $count macro]} {
  error "buffer count: no lanes or banks in $database"
}

# ENDS OF A BUS
# An end is a port, a pin of a lane or bank, or a pin of a synthesized cell,
# named by its unit. Added buffers are looked through.
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$cell eq "jam_lane"} {
    regexp {^[a-z]+} $pin prefix
    return "lane ${prefix}_*"
  }
  if {[string match fakeram* $cell]} {
    if {[string match *u_state_bank* $name]} {
      return "state bank"
    }
    return "delay bank"
  }
  if {[regexp {u_dlyctl} $name]} {
    return "delay controller"
  }
  if {[string match g_mac_slice* $name]} {
    return "MAC slices"
  }
  if {[regexp {^(u_[a-z]+)} $name -> unit]} {
    return $unit
  }
  return [join [logic_unit $inst [expr {[$iterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}] 3] /]
}

# Synthesis left the top's glue logic without a unit in its name, so such a
# cell is named by the units it reaches within a few levels, upstream of a
# driver or downstream of a load.
proc logic_unit {inst direction depth} {
  global logic_memo
  set key $inst,$direction,$depth
  if {[info exists logic_memo($key)]} {
    return $logic_memo($key)
  }
  # A cell met again on the way is taken as glue, which ends loops of
  # unnamed cells.
  set logic_memo($key) [list "top logic"]
  set units {}
  foreach iterm [signal_pins $inst $direction] {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend units [port_class $bterm]
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq $direction || [$other getInst] eq $inst} {
        continue
      }
      set neighbour [$other getInst]
      set name [$neighbour getName]
      if {[passes_through $neighbour] || [string match {_*} $name]} {
        if {$depth > 0} {
          lappend units {*}[logic_unit $neighbour $direction [expr {$depth - 1}]]
        }
      } else {
        lappend units [pin_class $other]
      }
    }
  }
  set units [lsort -unique [lsearch -all -inline -not -exact $units "top logic"]]
  if {$units eq ""} {
    set units [list "top logic"]
  }
  set logic_memo($key) $units
  return $units
}

proc port_class {bterm} {
  set name [$bterm getName]
  if {[regexp {^(rx|tx)\d} $name]} {
    return "MAC ports"
  }
  if {[string match s_axil_* $name]} {
    return "AXI4-Lite ports"
  }
  if {[string match scan_* $name]} {
    return "scan ports"
  }
  return $name
}

proc passes_through {inst} {
  global cause_of_inst
  return [expr {[lsearch {hold long_wire setup port} $cause_of_inst($inst)] >= 0}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq $direction && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The driver's unit, with the buffers ahead of it looked through
# The source and the loads of a net, looking through added buffers. Both
# walk iteratively, since hold chains and repair chains run deep.
proc source_of {net} {
  global source_memo
  set path {}
  set source "undriven"
  while {1} {
    if {[info exists source_memo($net)]} {
      set source $source_memo($net)
      break
    }
    lappend path $net
    set next ""
    set source "undriven"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [port_class $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        set next [[lindex [signal_pins $inst INPUT] 0] getNet]
      } else {
        set source [pin_class $iterm]
      }
    }
    if {$next eq "" || [lsearch -exact $path $next] >= 0} {
      break
    }
    set net $next
  }
  foreach visited $path {
    set source_memo($visited) $source
  }
  return $source
}

proc loads_of {net} {
  global loads_memo
  if {[info exists loads_memo($net)]} {
    return $loads_memo($net)
  }
  set loads {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [port_class $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        foreach out [signal_pins $inst OUTPUT] {
          set next [$out getNet]
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      } else {
        lappend loads [pin_class $iterm]
      }
    }
  }
  set loads_memo($net) [lsort -unique $loads]
  return $loads_memo($net)
}

# BUSES
set buses [dict create]
foreach inst [$block getInsts] {
  set cause $cause_of_inst($inst)
  if {[lsearch $traced $cause] < 0} {
    continue
  }
  set input [lindex [signal_pins $inst INPUT] 0]
  set out [lindex [signal_pins $inst OUTPUT] 0]
  if {$input eq "" || $out eq ""} {
    error "buffer count: [$inst getName] has no connected input or output"
  }
  set bus "[source_of [$input getNet]] -> [join [loads_of [$out getNet]] {, }]"
  dict update buses $bus row {
    dict incr row $cause
  }
}

# REPORT
set rows {
  logic      "logic"
  register   "registers"
  clock_gate "clock gates (synthesized)"
  tie        "tie cells"
  hold       "hold buffers"
  long_wire  "long-wire buffers (design repair)"
  setup      "setup repair buffers"
  clock      "clock tree"
  port       "port buffers"
  macro      "lanes and banks"
  physical   "taps, end caps, fill and decap"
}
set file [open $output.new w]
puts $file [format "%-36s %8s" "cells by cause" "count"]
set placed 0
foreach {cause label} $rows {
  set value [expr {[dict exists $count $cause] ? [dict get $count $cause] : 0}]
  puts $file [format "%-36s %8d" $label $value]
  if {$cause ne "physical"} {
    incr placed $value
  }
}
puts $file [format "%-36s %8d" "placed, without physical cells" $placed]
puts $file [format "%-36s %8d" "  of which load_slew" [dict get $matched {^load_slew\d+$}]]
puts $file [format "%-36s %8d" "  of which max_length" [dict get $matched {^max_length\d+$}]]
puts $file ""

puts $file [format "%-70s %8s %8s %8s" "bus (driver -> loads)" "long" "hold" "setup"]
set order [lsort -decreasing -integer -index 1 [lmap {bus row} $buses {
  list $bus [expr {[dict exists $row long_wire] ? [dict get $row long_wire] : 0}]
}]]
foreach entry $order {
  set bus [lindex $entry 0]
  set row [dict get $buses $bus]
  set values [lmap cause {long_wire hold setup} {
    expr {[dict exists $row $cause] ? [dict get $row $cause] : 0}
  }]
  puts $file [format "%-70s %8d %8d %8d" $bus {*}$values]
}
close $file
file rename -force $output.new $output
puts "buffer count: written to $output"
