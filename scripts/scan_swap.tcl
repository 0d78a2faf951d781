# SCAN SWAP
# Every flop with a scan twin becomes it, under the same name, so that the
# constraints and the equivalence check still find it. The kit's scan flops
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

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
      && ![scan_excluded_name [$inst getName]]} {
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
    if {![regexp {(sync|reset)_stage[12]} [$inst getName]] && ![scan_excluded_name [$inst getName]]} {
      lappend strays [$inst getName]
    }
  }
}
puts "scan: $swapped flops swapped to their scan twins, $kept flops kept out of the chains"
if {[llength $strays] > 0} {
  error "scan: [llength $strays] flops have no scan twin: [lrange $strays 0 9]"
}
