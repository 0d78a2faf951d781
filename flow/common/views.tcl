set without_driving_cells 1
source flow/common/load.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set views $results/views
file mkdir $views
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
