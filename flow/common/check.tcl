source flow/common/load.tcl

set block [ord::get_db_block]
set faults {}

# ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $reports/check_endpoints.txt
set text [read [set channel [open $reports/check_endpoints.txt]]]
close $channel
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  lappend faults "$count unconstrained endpoints (reports/check_endpoints.txt)"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -fed_at_ports} message]} {
    lappend faults "grid of $net: $message"
  }
}

# MACROS
# Every block is placed and fixed inside the core, and none overlaps another.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [$inst getName] $box
}

set out [open $reports/check.txt w]
puts $out [expr {[llength $faults] ? [join [lrange $faults 0 199] \n] : "no faults"}]
close $out
if {[llength $faults] > 0} {
  error "check: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "check: no faults"
