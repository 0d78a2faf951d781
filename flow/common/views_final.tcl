set without_driving_cells 1
source flow/common/load.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. ASAP7 has one set of extraction rules, so the
# final SPEF serves every corner.
set views $results/views
file mkdir $views
read_spef $results/final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
