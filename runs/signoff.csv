name,figure,value
hos_lane,bench_cycles,7200
hos_lane,bench_serving_cycles,6000
hos_lane,bench_serving_samples,3000
hos_lane,bench_window_end_ns,7184
hos_lane,bench_window_start_ns,1184
hos_lane,cell_area_um2,2219.67
hos_lane,core_area_um2,3945.23
hos_lane,die_area_um2,4068.87
hos_lane,excepted_endpoints,196
hos_lane,exceptions,11
hos_lane,hold_slack_ns,0.009616
hos_lane,max_delays_ns,1.8
hos_lane,period_ns,1
hos_lane,power_mw,4.602
hos_lane,serving_rate,0.5
hos_lane,setup_slack_ns,0.048458
hos_lane,synth_cells,11190
hos_lane,timed_endpoints,12226
hos_lane,wire_length_um,71999.2
hos_lane_1g0,bench_cycles,7200
hos_lane_1g0,bench_serving_cycles,6000
hos_lane_1g0,bench_serving_samples,3000
hos_lane_1g0,bench_window_end_ns,7184
hos_lane_1g0,bench_window_start_ns,1184
hos_lane_1g0,cell_area_um2,2113.82
hos_lane_1g0,core_area_um2,3945.23
hos_lane_1g0,die_area_um2,4068.87
hos_lane_1g0,excepted_endpoints,196
hos_lane_1g0,exceptions,11
hos_lane_1g0,hold_slack_ns,0.010126
hos_lane_1g0,max_delays_ns,1.8
hos_lane_1g0,partition_power_mw,3.85528
hos_lane_1g0,period_ns,1
hos_lane_1g0,power_mw,3.85528
hos_lane_1g0,serving_rate,0.5
hos_lane_1g0,setup_slack_ns,0.042159
hos_lane_1g0,synth_cells,10953
hos_lane_1g0,timed_endpoints,12264
hos_lane_1g0,wire_length_um,74457.3
hos_lane_1g2,bench_cycles,7200
hos_lane_1g2,bench_serving_cycles,6000
hos_lane_1g2,bench_serving_samples,3000
hos_lane_1g2,bench_window_end_ns,5977
hos_lane_1g2,bench_window_start_ns,985
hos_lane_1g2,cell_area_um2,2213.54
hos_lane_1g2,core_area_um2,3945.23
hos_lane_1g2,die_area_um2,4068.87
hos_lane_1g2,excepted_endpoints,196
hos_lane_1g2,exceptions,11
hos_lane_1g2,hold_slack_ns,0.009528
hos_lane_1g2,max_delays_ns,1.633
hos_lane_1g2,partition_power_mw,4.77736
hos_lane_1g2,period_ns,0.833
hos_lane_1g2,power_mw,4.77736
hos_lane_1g2,serving_rate,0.5
hos_lane_1g2,setup_slack_ns,0.026144
hos_lane_1g2,synth_cells,11202
hos_lane_1g2,timed_endpoints,12264
hos_lane_1g2,wire_length_um,72277
hos_top,bench_cycles,16881
hos_top,bench_doppler_settle_refreshes,14
hos_top,bench_handover_output_cycles_max,15
hos_top,bench_handover_output_cycles_min,14
hos_top,bench_refresh_cycles,2048
hos_top,bench_serving_cycles,6000
hos_top,bench_serving_samples,3000
hos_top,bench_window_end_ns,16481
hos_top,bench_window_start_ns,10481
hos_top,cell_area_um2,3850.9
hos_top,core_area_um2,30545.2
hos_top,die_area_um2,31156.9
hos_top,excepted_endpoints,348
hos_top,exceptions,11
hos_top,hold_slack_ns,0.01212
hos_top,max_delays_ns,1
hos_top,period_ns,1
hos_top,power_mw,73.1488
hos_top,serving_rate,0.5
hos_top,setup_slack_ns,0.045634
hos_top,synth_cells,20490
hos_top,timed_endpoints,23408
hos_top,wire_length_um,180410
hos_top_1g0,bench_cycles,16881
hos_top_1g0,bench_doppler_settle_refreshes,14
hos_top_1g0,bench_handover_output_cycles_max,15
hos_top_1g0,bench_handover_output_cycles_min,14
hos_top_1g0,bench_refresh_cycles,2048
hos_top_1g0,bench_serving_cycles,6000
hos_top_1g0,bench_serving_samples,3000
hos_top_1g0,bench_window_end_ns,16481
hos_top_1g0,bench_window_start_ns,10481
hos_top_1g0,cell_area_um2,3553.7
hos_top_1g0,core_area_um2,30545.2
hos_top_1g0,die_area_um2,31156.9
hos_top_1g0,excepted_endpoints,348
hos_top_1g0,exceptions,11
hos_top_1g0,hold_slack_ns,0.009228
hos_top_1g0,max_delays_ns,1
hos_top_1g0,own_logic_power_mw,8.32761
hos_top_1g0,period_ns,1
hos_top_1g0,power_mw,47.6066
hos_top_1g0,serving_rate,0.5
hos_top_1g0,setup_slack_ns,0.045334
hos_top_1g0,synth_cells,18088
hos_top_1g0,timed_endpoints,22794
hos_top_1g0,wire_length_um,171791
hos_top_1g2,bench_cycles,16881
hos_top_1g2,bench_doppler_settle_refreshes,14
hos_top_1g2,bench_handover_output_cycles_max,15
hos_top_1g2,bench_handover_output_cycles_min,14
hos_top_1g2,bench_refresh_cycles,2048
hos_top_1g2,bench_serving_cycles,6000
hos_top_1g2,bench_serving_samples,3000
hos_top_1g2,bench_window_end_ns,13712
hos_top_1g2,bench_window_start_ns,8720
hos_top_1g2,cell_area_um2,3766.66
hos_top_1g2,core_area_um2,30545.2
hos_top_1g2,die_area_um2,31156.9
hos_top_1g2,excepted_endpoints,348
hos_top_1g2,exceptions,11
hos_top_1g2,hold_slack_ns,0.012688
hos_top_1g2,max_delays_ns,0.833
hos_top_1g2,own_logic_power_mw,10.0934
hos_top_1g2,period_ns,0.833
hos_top_1g2,power_mw,57.6301
hos_top_1g2,serving_rate,0.5
hos_top_1g2,setup_slack_ns,0.010269
hos_top_1g2,synth_cells,17986
hos_top_1g2,timed_endpoints,22794
hos_top_1g2,wire_length_um,175831
