name,figure,value
vac_lane,bench_cycles,2919
vac_lane,bench_latency_max_cycles,12
vac_lane,bench_output_limited_records,0
vac_lane,bench_records_per_cycle,2
vac_lane,bench_window_end_ns,3261
vac_lane,bench_window_start_ns,438.6
vac_lane,cell_area_um2,2131.79
vac_lane,core_area_um2,7418.3
vac_lane,die_area_um2,7804.62
vac_lane,excepted_endpoints,0
vac_lane,exceptions,9
vac_lane,hold_slack_ns,0.013658
vac_lane,period_ns,1.176
vac_lane,power_mw,15.2597
vac_lane,setup_slack_ns,0.14447
vac_lane,synth_cells,9205
vac_lane,timed_endpoints,24150
vac_lane,wire_length_um,94322
vac_lane_hash_off,bench_cycles,2919
vac_lane_hash_off,bench_latency_max_cycles,12
vac_lane_hash_off,bench_output_limited_records,0
vac_lane_hash_off,bench_records_per_cycle,2
vac_lane_hash_off,bench_window_end_ns,3261
vac_lane_hash_off,bench_window_start_ns,438.6
vac_lane_hash_off,cell_area_um2,2131.79
vac_lane_hash_off,core_area_um2,7418.3
vac_lane_hash_off,die_area_um2,7804.62
vac_lane_hash_off,excepted_endpoints,0
vac_lane_hash_off,exceptions,9
vac_lane_hash_off,hold_slack_ns,0.013661
vac_lane_hash_off,period_ns,1.176
vac_lane_hash_off,power_mw,15.262
vac_lane_hash_off,setup_slack_ns,0.143722
vac_lane_hash_off,synth_cells,9265
vac_lane_hash_off,timed_endpoints,24189
vac_lane_hash_off,wire_length_um,94620.7
vac_top,bench_cycles,2919
vac_top,bench_latency_max_cycles,12
vac_top,bench_output_limited_records,0
vac_top,bench_records_per_cycle,2
vac_top,bench_window_end_ns,3261
vac_top,bench_window_start_ns,438.6
vac_top,cell_area_um2,2811.01
vac_top,core_area_um2,98771.9
vac_top,die_area_um2,100134
vac_top,excepted_endpoints,0
vac_top,exceptions,9
vac_top,hold_slack_ns,0.008575
vac_top,period_ns,1.176
vac_top,power_mw,84.0693
vac_top,setup_slack_ns,0.120759
vac_top,synth_cells,11552
vac_top,timed_endpoints,31938
vac_top,wire_length_um,322934
vac_top_hash_off,bench_cycles,2919
vac_top_hash_off,bench_latency_max_cycles,12
vac_top_hash_off,bench_output_limited_records,0
vac_top_hash_off,bench_records_per_cycle,2
vac_top_hash_off,bench_window_end_ns,3261
vac_top_hash_off,bench_window_start_ns,438.6
vac_top_hash_off,cell_area_um2,2811.01
vac_top_hash_off,core_area_um2,98771.9
vac_top_hash_off,die_area_um2,100134
vac_top_hash_off,excepted_endpoints,0
vac_top_hash_off,exceptions,9
vac_top_hash_off,hold_slack_ns,0.008708
vac_top_hash_off,period_ns,1.176
vac_top_hash_off,power_mw,84.0788
vac_top_hash_off,setup_slack_ns,0.119999
vac_top_hash_off,synth_cells,11550
vac_top_hash_off,timed_endpoints,31938
vac_top_hash_off,wire_length_um,322936
