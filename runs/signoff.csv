name,figure,value
vac_lane,bench_cycles,2919
vac_lane,bench_latency_max_cycles,12
vac_lane,bench_output_limited_records,0
vac_lane,bench_records_per_cycle,2
vac_lane,bench_window_end_ns,2773
vac_lane,bench_window_start_ns,373
vac_lane,cell_area_um2,2147.39
vac_lane,core_area_um2,7418.3
vac_lane,die_area_um2,7804.62
vac_lane,excepted_endpoints,0
vac_lane,exceptions,9
vac_lane,hold_slack_ns,0.012878
vac_lane,period_ns,1
vac_lane,power_mw,16.4665
vac_lane,setup_slack_ns,0.109026
vac_lane,synth_cells,9229
vac_lane,timed_endpoints,24189
vac_lane,wire_length_um,91558.5
vac_lane_credit,bench_cycles,2919
vac_lane_credit,bench_latency_max_cycles,12
vac_lane_credit,bench_output_limited_records,0
vac_lane_credit,bench_records_per_cycle,2
vac_lane_credit,bench_window_end_ns,2773
vac_lane_credit,bench_window_start_ns,373
vac_lane_credit,cell_area_um2,2147.39
vac_lane_credit,core_area_um2,7418.3
vac_lane_credit,die_area_um2,7804.62
vac_lane_credit,excepted_endpoints,0
vac_lane_credit,exceptions,9
vac_lane_credit,hold_slack_ns,0.012878
vac_lane_credit,period_ns,1
vac_lane_credit,power_mw,16.4677
vac_lane_credit,setup_slack_ns,0.109026
vac_lane_credit,synth_cells,9247
vac_lane_credit,timed_endpoints,24189
vac_lane_credit,wire_length_um,91590.8
vac_top,bench_cycles,2919
vac_top,bench_latency_max_cycles,12
vac_top,bench_output_limited_records,0
vac_top,bench_records_per_cycle,2
vac_top,bench_window_end_ns,2773
vac_top,bench_window_start_ns,373
vac_top,cell_area_um2,2811.9
vac_top,core_area_um2,98771.9
vac_top,die_area_um2,100134
vac_top,excepted_endpoints,0
vac_top,exceptions,9
vac_top,hold_slack_ns,0.009692
vac_top,period_ns,1
vac_top,power_mw,91.7051
vac_top,setup_slack_ns,0.060932
vac_top,synth_cells,11612
vac_top,timed_endpoints,31925
vac_top,wire_length_um,324350
vac_top_credit,bench_cycles,2919
vac_top_credit,bench_latency_max_cycles,12
vac_top_credit,bench_output_limited_records,0
vac_top_credit,bench_records_per_cycle,2
vac_top_credit,bench_window_end_ns,2773
vac_top_credit,bench_window_start_ns,373
vac_top_credit,cell_area_um2,2811.9
vac_top_credit,core_area_um2,98771.9
vac_top_credit,die_area_um2,100134
vac_top_credit,excepted_endpoints,0
vac_top_credit,exceptions,9
vac_top_credit,hold_slack_ns,0.009692
vac_top_credit,period_ns,1
vac_top_credit,power_mw,91.71
vac_top_credit,setup_slack_ns,0.060932
vac_top_credit,synth_cells,11612
vac_top_credit,timed_endpoints,31925
vac_top_credit,wire_length_um,324350
