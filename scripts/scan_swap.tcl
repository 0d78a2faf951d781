# SCAN SWAP
# Every flop with a scan twin becomes it, under the same name, so that the
# constraints and the equivalence check still find it, except the flops that
# the level's scan_select_ports reach, which keep their cell behind a select
# of their own (below). The kit's scan flops
# have no asynchronous reset, so the synchronizers' flops stay as they are and
# out of the chains. SI is left open until the chains are stitched by place.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

proc scan_excluded_name {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SELECTED SCAN ELEMENTS
# The kit's scan flop checks hold on D whatever SE is, so an input port that
# reaches one through logic alone keeps a hold check in the shift mode, where
# its budget counts from a reference register down the whole scan clock tree
# and the timer gives the reference no common-path credit. A flop that the
# ports named by scan_select_ports reach through logic alone is scanned
# instead through a select of its own (AO22: D when scan_en is low, SI when
# it is high) ahead of the plain flop, under the flop's name, so that case
# analysis on scan_en takes the D path off in the shift mode and keeps only
# SI's. The select is named after the flop with _scan_select; its SI pin (B1)
# is left open until the chains are stitched by place.
proc port_fed_flops {patterns} {
  global block
  set found [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend frontier [$bterm getNet]
        break
      }
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

set selected {}
if {[info exists scan_select_ports] && [llength $scan_select_ports] > 0} {
  foreach inst [port_fed_flops $scan_select_ports] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
        && ![scan_excluded_name [$inst getName]]} {
      lappend selected $inst
    }
  }
  if {[llength $selected] == 0} {
    error "scan: no flop takes the ports $scan_select_ports through logic alone"
  }
}

# One inverted scan enable for each group of selects under one parent. The
# selects are RVT, the slowest flavour: the MAC inputs have some 200 ps of
# setup slack, and a faster select left their functional hold a few
# picoseconds short of the repair margin, which took a hold buffer on each.
set vt R
set scan_enable_n [dict create]
foreach inst $selected {
  set name [$inst getName]
  set parent [regsub {\.[^.]*$} $name {}]
  if {![dict exists $scan_enable_n $parent]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${parent}.scan_en_invert"]
    set net [odb::dbNet_create $block "${parent}.scan_en_n"]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $net
    dict set scan_enable_n $parent $net
  }
  set select [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] "${name}_scan_select"]
  set data [[$inst findITerm D] getNet]
  set selected_net [odb::dbNet_create $block "${name}_scan_d"]
  [$inst findITerm D] disconnect
  [$select findITerm A1] connect $data
  [$select findITerm A2] connect [dict get $scan_enable_n $parent]
  [$select findITerm B2] connect $scan_enable
  [$select findITerm Y] connect $selected_net
  [$inst findITerm D] connect $selected_net
}
set selected_names [lmap inst $selected {$inst getName}]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
      && ![scan_excluded_name [$inst getName]] && [lsearch -exact $selected_names [$inst getName]] < 0} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# The new flops join the supply nets by the grid's rules.
global_connect

# Only the synchronizers' stages and the flops that the level excludes by
# name may stay out of the chains.
set kept 0
set strays {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr kept
    if {![regexp {(sync|reset)_stage[12]} [$inst getName]] && ![scan_excluded_name [$inst getName]]
        && [lsearch -exact $selected_names [$inst getName]] < 0} {
      lappend strays [$inst getName]
    }
  }
}
puts "scan: $swapped flops swapped to their scan twins, [llength $selected] scanned through selects of their own, [expr {$kept - [llength $selected]}] flops kept out of the chains"
if {[llength $strays] > 0} {
  error "scan: [llength $strays] flops have no scan twin: [lrange $strays 0 9]"
}
