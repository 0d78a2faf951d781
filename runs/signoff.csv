name,figure,value
jam_lane,bench_cycles,7632
jam_lane,bench_delay_line_rate_pct,100
jam_lane,bench_line_rate_pct,100
jam_lane,bench_st_cmd_response_ns,20
jam_lane,bench_state_access_ns_max,22
jam_lane,bench_throttle_line_rate_pct,100
jam_lane,bench_wake_line_rate_pct,100
jam_lane,bench_workload_end_ns,5038.2
jam_lane,bench_workload_start_ns,3176.6
jam_lane,cell_area_um2,8029.16
jam_lane,core_area_um2,13912.8
jam_lane,die_area_um2,14475
jam_lane,excepted_endpoints,1463
jam_lane,exceptions,19
jam_lane,hold_slack_ns,0.005546
jam_lane,max_delays_ns,11
jam_lane,period_ns,1
jam_lane,power_mw,12.8684
jam_lane,setup_slack_ns,0.019092
jam_lane,synth_cells,39475
jam_lane,timed_endpoints,47614
jam_lane,wire_length_um,275181
jam_top,bench_cycles,7632
jam_top,bench_delay_line_rate_pct,100
jam_top,bench_line_rate_pct,100
jam_top,bench_st_cmd_response_ns,20
jam_top,bench_state_access_ns_max,22
jam_top,bench_throttle_line_rate_pct,100
jam_top,bench_wake_line_rate_pct,100
jam_top,bench_workload_end_ns,5038.2
jam_top,bench_workload_start_ns,3176.6
jam_top,cell_area_um2,15670.3
jam_top,core_area_um2,305277
jam_top,die_area_um2,307814
jam_top,excepted_endpoints,256
jam_top,exceptions,11
jam_top,hold_slack_ns,0.004606
jam_top,max_delays_ns,11
jam_top,period_ns,1
jam_top,power_mw,238.041
jam_top,setup_slack_ns,0.078234
jam_top,synth_cells,47502
jam_top,timed_endpoints,101358
jam_top,wire_length_um,1.57537e+06
