name,figure,value
kalymnos_vlc,bench_coefficients_per_cycle,4
kalymnos_vlc,bench_idle_end_ns,114247
kalymnos_vlc,bench_idle_start_ns,99702.8
kalymnos_vlc,bench_lanes,4
kalymnos_vlc,bench_load_end_ns,89754.7
kalymnos_vlc,bench_load_start_ns,9795.4
kalymnos_vlc,cell_area_um2,622628
kalymnos_vlc,coefficients_per_lane_cycle,1
kalymnos_vlc,core_area_um2,3.97968e+06
kalymnos_vlc,die_area_um2,4.06669e+06
kalymnos_vlc,excepted_endpoints,9739
kalymnos_vlc,exceptions,11
kalymnos_vlc,hold_slack_ns,0.068254
kalymnos_vlc,max_delays_ns,7.2727
kalymnos_vlc,period_ns,7.2727
kalymnos_vlc,power_mw,53.8166
kalymnos_vlc,setup_slack_ns,0.909986
kalymnos_vlc,synth_cells,26037
kalymnos_vlc,timed_endpoints,30864
kalymnos_vlc,wire_length_um,2.56984e+06
kalymnos_vlc_eco,bench_coefficients_per_cycle,4
kalymnos_vlc_eco,bench_idle_end_ns,114247
kalymnos_vlc_eco,bench_idle_start_ns,99702.8
kalymnos_vlc_eco,bench_lanes,4
kalymnos_vlc_eco,bench_load_end_ns,89754.7
kalymnos_vlc_eco,bench_load_start_ns,9795.4
kalymnos_vlc_eco,cell_area_um2,623453
kalymnos_vlc_eco,coefficients_per_lane_cycle,1
kalymnos_vlc_eco,core_area_um2,3.97968e+06
kalymnos_vlc_eco,die_area_um2,4.06669e+06
kalymnos_vlc_eco,eco_changed_share,0.00230228
kalymnos_vlc_eco,excepted_endpoints,9739
kalymnos_vlc_eco,exceptions,11
kalymnos_vlc_eco,hold_slack_ns,0.068254
kalymnos_vlc_eco,max_delays_ns,7.2727
kalymnos_vlc_eco,period_ns,7.2727
kalymnos_vlc_eco,power_mw,53.8212
kalymnos_vlc_eco,setup_slack_ns,0.909986
kalymnos_vlc_eco,synth_cells,26037
kalymnos_vlc_eco,timed_endpoints,30864
kalymnos_vlc_eco,wire_length_um,2.58643e+06
