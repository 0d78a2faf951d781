source flow/common/load_scenes.tcl

# FILL AND DECAP
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# Extraction drops the router's patches, so the database is saved first.
write_stage
write_verilog -remove_cells [concat $tap_cell $fill_cells] $results/$stage.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_modes_after_tree
write_spef $results/$stage.spef
report_clock_skew > $reports/${stage}_skew.txt
report_clock_latency > $reports/${stage}_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
stage_report
