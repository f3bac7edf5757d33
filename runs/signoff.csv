name,figure,value
kalymnos_vlc,bench_coefficients_per_cycle,4
kalymnos_vlc,bench_count_lag_alternating_max,12
kalymnos_vlc,bench_count_lag_least,4
kalymnos_vlc,bench_count_lag_one_counter_max,6
kalymnos_vlc,bench_count_outside_hold_old_latest,4
kalymnos_vlc,bench_idle_end_ns,114247
kalymnos_vlc,bench_idle_start_ns,99702.8
kalymnos_vlc,bench_lanes,4
kalymnos_vlc,bench_load_end_ns,89754.7
kalymnos_vlc,bench_load_start_ns,9795.4
kalymnos_vlc,cell_area_um2,609865
kalymnos_vlc,coefficients_per_lane_cycle,1
kalymnos_vlc,core_area_um2,3.97968e+06
kalymnos_vlc,die_area_um2,4.06669e+06
kalymnos_vlc,excepted_endpoints,9809
kalymnos_vlc,exceptions,11
kalymnos_vlc,hold_slack_ns,0.105675
kalymnos_vlc,max_delays_ns,7.2727
kalymnos_vlc,period_ns,7.2727
kalymnos_vlc,power_mw,54.9137
kalymnos_vlc,setup_slack_ns,1.14263
kalymnos_vlc,synth_cells,26121
kalymnos_vlc,timed_endpoints,30882
kalymnos_vlc,wire_length_um,2.6075e+06
kalymnos_vlc_160,bench_coefficients_per_cycle,4
kalymnos_vlc_160,bench_count_lag_alternating_max,12
kalymnos_vlc_160,bench_count_lag_least,4
kalymnos_vlc_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_160,bench_idle_end_ns,98340.6
kalymnos_vlc_160,bench_idle_start_ns,85840.6
kalymnos_vlc_160,bench_lanes,4
kalymnos_vlc_160,bench_load_end_ns,77153.1
kalymnos_vlc_160,bench_load_start_ns,8431.2
kalymnos_vlc_160,cell_area_um2,609865
kalymnos_vlc_160,coefficients_per_lane_cycle,1
kalymnos_vlc_160,coefficients_per_us,640
kalymnos_vlc_160,core_area_um2,3.97968e+06
kalymnos_vlc_160,die_area_um2,4.06669e+06
kalymnos_vlc_160,excepted_endpoints,9809
kalymnos_vlc_160,exceptions,11
kalymnos_vlc_160,hold_slack_ns,0.105675
kalymnos_vlc_160,max_delays_ns,6.25
kalymnos_vlc_160,period_ns,6.25
kalymnos_vlc_160,power_mw,63.7617
kalymnos_vlc_160,setup_slack_ns,0.119929
kalymnos_vlc_160,synth_cells,26121
kalymnos_vlc_160,timed_endpoints,30882
kalymnos_vlc_160,wire_length_um,2.6075e+06
kalymnos_vlc_b,bench_coefficients_per_cycle,4
kalymnos_vlc_b,bench_count_lag_alternating_max,12
kalymnos_vlc_b,bench_count_lag_least,4
kalymnos_vlc_b,bench_count_lag_one_counter_max,6
kalymnos_vlc_b,bench_count_outside_hold_old_latest,4
kalymnos_vlc_b,bench_idle_end_ns,114247
kalymnos_vlc_b,bench_idle_start_ns,99702.8
kalymnos_vlc_b,bench_lanes,4
kalymnos_vlc_b,bench_load_end_ns,89754.7
kalymnos_vlc_b,bench_load_start_ns,9795.4
kalymnos_vlc_b,cell_area_um2,582375
kalymnos_vlc_b,coefficients_per_lane_cycle,1
kalymnos_vlc_b,core_area_um2,3.97968e+06
kalymnos_vlc_b,die_area_um2,4.06669e+06
kalymnos_vlc_b,excepted_endpoints,9813
kalymnos_vlc_b,exceptions,11
kalymnos_vlc_b,hold_slack_ns,0.079937
kalymnos_vlc_b,max_delays_ns,7.2727
kalymnos_vlc_b,period_ns,7.2727
kalymnos_vlc_b,power_mw,53.0965
kalymnos_vlc_b,setup_slack_ns,1.13637
kalymnos_vlc_b,synth_cells,24867
kalymnos_vlc_b,timed_endpoints,30881
kalymnos_vlc_b,wire_length_um,2.72184e+06
kalymnos_vlc_b_160,bench_coefficients_per_cycle,4
kalymnos_vlc_b_160,bench_count_lag_alternating_max,12
kalymnos_vlc_b_160,bench_count_lag_least,4
kalymnos_vlc_b_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_b_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_b_160,bench_idle_end_ns,98340.6
kalymnos_vlc_b_160,bench_idle_start_ns,85840.6
kalymnos_vlc_b_160,bench_lanes,4
kalymnos_vlc_b_160,bench_load_end_ns,77153.1
kalymnos_vlc_b_160,bench_load_start_ns,8431.2
kalymnos_vlc_b_160,cell_area_um2,582375
kalymnos_vlc_b_160,coefficients_per_lane_cycle,1
kalymnos_vlc_b_160,coefficients_per_us,640
kalymnos_vlc_b_160,core_area_um2,3.97968e+06
kalymnos_vlc_b_160,die_area_um2,4.06669e+06
kalymnos_vlc_b_160,excepted_endpoints,9813
kalymnos_vlc_b_160,exceptions,11
kalymnos_vlc_b_160,hold_slack_ns,0.079937
kalymnos_vlc_b_160,max_delays_ns,6.25
kalymnos_vlc_b_160,period_ns,6.25
kalymnos_vlc_b_160,power_mw,61.6425
kalymnos_vlc_b_160,setup_slack_ns,0.113666
kalymnos_vlc_b_160,synth_cells,24867
kalymnos_vlc_b_160,timed_endpoints,30881
kalymnos_vlc_b_160,wire_length_um,2.72184e+06
kalymnos_vlc_b_eco,bench_coefficients_per_cycle,4
kalymnos_vlc_b_eco,bench_count_lag_alternating_max,12
kalymnos_vlc_b_eco,bench_count_lag_least,4
kalymnos_vlc_b_eco,bench_count_lag_one_counter_max,6
kalymnos_vlc_b_eco,bench_count_outside_hold_old_latest,4
kalymnos_vlc_b_eco,bench_idle_end_ns,114247
kalymnos_vlc_b_eco,bench_idle_start_ns,99702.8
kalymnos_vlc_b_eco,bench_lanes,4
kalymnos_vlc_b_eco,bench_load_end_ns,89754.7
kalymnos_vlc_b_eco,bench_load_start_ns,9795.4
kalymnos_vlc_b_eco,cell_area_um2,583201
kalymnos_vlc_b_eco,coefficients_per_lane_cycle,1
kalymnos_vlc_b_eco,core_area_um2,3.97968e+06
kalymnos_vlc_b_eco,die_area_um2,4.06669e+06
kalymnos_vlc_b_eco,eco_changed_share,0.00273265
kalymnos_vlc_b_eco,excepted_endpoints,9813
kalymnos_vlc_b_eco,exceptions,11
kalymnos_vlc_b_eco,hold_slack_ns,0.079937
kalymnos_vlc_b_eco,max_delays_ns,7.2727
kalymnos_vlc_b_eco,period_ns,7.2727
kalymnos_vlc_b_eco,power_mw,53.1011
kalymnos_vlc_b_eco,setup_slack_ns,1.06367
kalymnos_vlc_b_eco,synth_cells,24867
kalymnos_vlc_b_eco,timed_endpoints,30881
kalymnos_vlc_b_eco,wire_length_um,2.73727e+06
kalymnos_vlc_b_eco_160,bench_coefficients_per_cycle,4
kalymnos_vlc_b_eco_160,bench_count_lag_alternating_max,12
kalymnos_vlc_b_eco_160,bench_count_lag_least,4
kalymnos_vlc_b_eco_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_b_eco_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_b_eco_160,bench_idle_end_ns,98340.6
kalymnos_vlc_b_eco_160,bench_idle_start_ns,85840.6
kalymnos_vlc_b_eco_160,bench_lanes,4
kalymnos_vlc_b_eco_160,bench_load_end_ns,77153.1
kalymnos_vlc_b_eco_160,bench_load_start_ns,8431.2
kalymnos_vlc_b_eco_160,cell_area_um2,583201
kalymnos_vlc_b_eco_160,coefficients_per_lane_cycle,1
kalymnos_vlc_b_eco_160,coefficients_per_us,640
kalymnos_vlc_b_eco_160,core_area_um2,3.97968e+06
kalymnos_vlc_b_eco_160,die_area_um2,4.06669e+06
kalymnos_vlc_b_eco_160,eco_changed_share,0.00273265
kalymnos_vlc_b_eco_160,excepted_endpoints,9813
kalymnos_vlc_b_eco_160,exceptions,11
kalymnos_vlc_b_eco_160,hold_slack_ns,0.079937
kalymnos_vlc_b_eco_160,max_delays_ns,6.25
kalymnos_vlc_b_eco_160,period_ns,6.25
kalymnos_vlc_b_eco_160,power_mw,61.6478
kalymnos_vlc_b_eco_160,setup_slack_ns,0.040973
kalymnos_vlc_b_eco_160,synth_cells,24867
kalymnos_vlc_b_eco_160,timed_endpoints,30881
kalymnos_vlc_b_eco_160,wire_length_um,2.73727e+06
kalymnos_vlc_eco,bench_coefficients_per_cycle,4
kalymnos_vlc_eco,bench_count_lag_alternating_max,12
kalymnos_vlc_eco,bench_count_lag_least,4
kalymnos_vlc_eco,bench_count_lag_one_counter_max,6
kalymnos_vlc_eco,bench_count_outside_hold_old_latest,4
kalymnos_vlc_eco,bench_idle_end_ns,114247
kalymnos_vlc_eco,bench_idle_start_ns,99702.8
kalymnos_vlc_eco,bench_lanes,4
kalymnos_vlc_eco,bench_load_end_ns,89754.7
kalymnos_vlc_eco,bench_load_start_ns,9795.4
kalymnos_vlc_eco,cell_area_um2,610691
kalymnos_vlc_eco,coefficients_per_lane_cycle,1
kalymnos_vlc_eco,core_area_um2,3.97968e+06
kalymnos_vlc_eco,die_area_um2,4.06669e+06
kalymnos_vlc_eco,eco_changed_share,0.00246526
kalymnos_vlc_eco,excepted_endpoints,9809
kalymnos_vlc_eco,exceptions,11
kalymnos_vlc_eco,hold_slack_ns,0.105675
kalymnos_vlc_eco,max_delays_ns,7.2727
kalymnos_vlc_eco,period_ns,7.2727
kalymnos_vlc_eco,power_mw,54.9186
kalymnos_vlc_eco,setup_slack_ns,1.14263
kalymnos_vlc_eco,synth_cells,26121
kalymnos_vlc_eco,timed_endpoints,30882
kalymnos_vlc_eco,wire_length_um,2.62379e+06
kalymnos_vlc_eco_160,bench_coefficients_per_cycle,4
kalymnos_vlc_eco_160,bench_count_lag_alternating_max,12
kalymnos_vlc_eco_160,bench_count_lag_least,4
kalymnos_vlc_eco_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_eco_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_eco_160,bench_idle_end_ns,98340.6
kalymnos_vlc_eco_160,bench_idle_start_ns,85840.6
kalymnos_vlc_eco_160,bench_lanes,4
kalymnos_vlc_eco_160,bench_load_end_ns,77153.1
kalymnos_vlc_eco_160,bench_load_start_ns,8431.2
kalymnos_vlc_eco_160,cell_area_um2,610691
kalymnos_vlc_eco_160,coefficients_per_lane_cycle,1
kalymnos_vlc_eco_160,coefficients_per_us,640
kalymnos_vlc_eco_160,core_area_um2,3.97968e+06
kalymnos_vlc_eco_160,die_area_um2,4.06669e+06
kalymnos_vlc_eco_160,eco_changed_share,0.00246526
kalymnos_vlc_eco_160,excepted_endpoints,9809
kalymnos_vlc_eco_160,exceptions,11
kalymnos_vlc_eco_160,hold_slack_ns,0.105675
kalymnos_vlc_eco_160,max_delays_ns,6.25
kalymnos_vlc_eco_160,period_ns,6.25
kalymnos_vlc_eco_160,power_mw,63.7673
kalymnos_vlc_eco_160,setup_slack_ns,0.119929
kalymnos_vlc_eco_160,synth_cells,26121
kalymnos_vlc_eco_160,timed_endpoints,30882
kalymnos_vlc_eco_160,wire_length_um,2.62379e+06
kalymnos_vlc_eco_metal,bench_coefficients_per_cycle,4
kalymnos_vlc_eco_metal,bench_count_lag_alternating_max,12
kalymnos_vlc_eco_metal,bench_count_lag_least,4
kalymnos_vlc_eco_metal,bench_count_lag_one_counter_max,6
kalymnos_vlc_eco_metal,bench_count_outside_hold_old_latest,4
kalymnos_vlc_eco_metal,bench_idle_end_ns,114247
kalymnos_vlc_eco_metal,bench_idle_start_ns,99702.8
kalymnos_vlc_eco_metal,bench_lanes,4
kalymnos_vlc_eco_metal,bench_load_end_ns,89754.7
kalymnos_vlc_eco_metal,bench_load_start_ns,9795.4
kalymnos_vlc_eco_metal,cell_area_um2,610691
kalymnos_vlc_eco_metal,coefficients_per_lane_cycle,1
kalymnos_vlc_eco_metal,core_area_um2,3.97968e+06
kalymnos_vlc_eco_metal,die_area_um2,4.06669e+06
kalymnos_vlc_eco_metal,excepted_endpoints,9809
kalymnos_vlc_eco_metal,exceptions,11
kalymnos_vlc_eco_metal,hold_slack_ns,0.105675
kalymnos_vlc_eco_metal,max_delays_ns,7.2727
kalymnos_vlc_eco_metal,period_ns,7.2727
kalymnos_vlc_eco_metal,power_mw,54.9278
kalymnos_vlc_eco_metal,setup_slack_ns,1.14263
kalymnos_vlc_eco_metal,synth_cells,26159
kalymnos_vlc_eco_metal,timed_endpoints,30882
kalymnos_vlc_eco_metal,wire_length_um,2.62614e+06
kalymnos_vlc_eco_metal_160,bench_coefficients_per_cycle,4
kalymnos_vlc_eco_metal_160,bench_count_lag_alternating_max,12
kalymnos_vlc_eco_metal_160,bench_count_lag_least,4
kalymnos_vlc_eco_metal_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_eco_metal_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_eco_metal_160,bench_idle_end_ns,98340.6
kalymnos_vlc_eco_metal_160,bench_idle_start_ns,85840.6
kalymnos_vlc_eco_metal_160,bench_lanes,4
kalymnos_vlc_eco_metal_160,bench_load_end_ns,77153.1
kalymnos_vlc_eco_metal_160,bench_load_start_ns,8431.2
kalymnos_vlc_eco_metal_160,cell_area_um2,610691
kalymnos_vlc_eco_metal_160,coefficients_per_lane_cycle,1
kalymnos_vlc_eco_metal_160,coefficients_per_us,640
kalymnos_vlc_eco_metal_160,core_area_um2,3.97968e+06
kalymnos_vlc_eco_metal_160,die_area_um2,4.06669e+06
kalymnos_vlc_eco_metal_160,excepted_endpoints,9809
kalymnos_vlc_eco_metal_160,exceptions,11
kalymnos_vlc_eco_metal_160,hold_slack_ns,0.105675
kalymnos_vlc_eco_metal_160,max_delays_ns,6.25
kalymnos_vlc_eco_metal_160,period_ns,6.25
kalymnos_vlc_eco_metal_160,power_mw,63.7781
kalymnos_vlc_eco_metal_160,setup_slack_ns,0.119929
kalymnos_vlc_eco_metal_160,synth_cells,26159
kalymnos_vlc_eco_metal_160,timed_endpoints,30882
kalymnos_vlc_eco_metal_160,wire_length_um,2.62614e+06
kalymnos_vlc_metal,bench_coefficients_per_cycle,4
kalymnos_vlc_metal,bench_count_lag_alternating_max,12
kalymnos_vlc_metal,bench_count_lag_least,4
kalymnos_vlc_metal,bench_count_lag_one_counter_max,6
kalymnos_vlc_metal,bench_count_outside_hold_old_latest,4
kalymnos_vlc_metal,bench_idle_end_ns,114247
kalymnos_vlc_metal,bench_idle_start_ns,99702.8
kalymnos_vlc_metal,bench_lanes,4
kalymnos_vlc_metal,bench_load_end_ns,89754.7
kalymnos_vlc_metal,bench_load_start_ns,9795.4
kalymnos_vlc_metal,cell_area_um2,609865
kalymnos_vlc_metal,coefficients_per_lane_cycle,1
kalymnos_vlc_metal,core_area_um2,3.97968e+06
kalymnos_vlc_metal,die_area_um2,4.06669e+06
kalymnos_vlc_metal,excepted_endpoints,9809
kalymnos_vlc_metal,exceptions,11
kalymnos_vlc_metal,hold_slack_ns,0.105675
kalymnos_vlc_metal,max_delays_ns,7.2727
kalymnos_vlc_metal,period_ns,7.2727
kalymnos_vlc_metal,power_mw,54.923
kalymnos_vlc_metal,setup_slack_ns,1.14263
kalymnos_vlc_metal,synth_cells,26159
kalymnos_vlc_metal,timed_endpoints,30882
kalymnos_vlc_metal,wire_length_um,2.60986e+06
kalymnos_vlc_metal_160,bench_coefficients_per_cycle,4
kalymnos_vlc_metal_160,bench_count_lag_alternating_max,12
kalymnos_vlc_metal_160,bench_count_lag_least,4
kalymnos_vlc_metal_160,bench_count_lag_one_counter_max,6
kalymnos_vlc_metal_160,bench_count_outside_hold_old_latest,4
kalymnos_vlc_metal_160,bench_idle_end_ns,98340.6
kalymnos_vlc_metal_160,bench_idle_start_ns,85840.6
kalymnos_vlc_metal_160,bench_lanes,4
kalymnos_vlc_metal_160,bench_load_end_ns,77153.1
kalymnos_vlc_metal_160,bench_load_start_ns,8431.2
kalymnos_vlc_metal_160,cell_area_um2,609865
kalymnos_vlc_metal_160,coefficients_per_lane_cycle,1
kalymnos_vlc_metal_160,coefficients_per_us,640
kalymnos_vlc_metal_160,core_area_um2,3.97968e+06
kalymnos_vlc_metal_160,die_area_um2,4.06669e+06
kalymnos_vlc_metal_160,excepted_endpoints,9809
kalymnos_vlc_metal_160,exceptions,11
kalymnos_vlc_metal_160,hold_slack_ns,0.105675
kalymnos_vlc_metal_160,max_delays_ns,6.25
kalymnos_vlc_metal_160,period_ns,6.25
kalymnos_vlc_metal_160,power_mw,63.7724
kalymnos_vlc_metal_160,setup_slack_ns,0.119929
kalymnos_vlc_metal_160,synth_cells,26159
kalymnos_vlc_metal_160,timed_endpoints,30882
kalymnos_vlc_metal_160,wire_length_um,2.60986e+06
