name,figure,value
jam_lane,bench_cycles,7124
jam_lane,bench_line_rate_pct,100
jam_lane,bench_workload_end_ns,4613.8
jam_lane,bench_workload_start_ns,2752.2
jam_lane,cell_area_um2,8037.95
jam_lane,core_area_um2,13912.8
jam_lane,die_area_um2,14475
jam_lane,excepted_endpoints,1457
jam_lane,exceptions,17
jam_lane,hold_slack_ns,-0.027356
jam_lane,max_delays_ns,11
jam_lane,period_ns,1
jam_lane,power_mw,13.5124
jam_lane,setup_slack_ns,0.00107
jam_lane,synth_cells,39366
jam_lane,timed_endpoints,47616
jam_lane,wire_length_um,264167
