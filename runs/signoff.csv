name,figure,value
kalymnos_vlc,bench_coefficients_per_cycle,4
kalymnos_vlc,bench_idle_end_ns,114247
kalymnos_vlc,bench_idle_start_ns,99702.8
kalymnos_vlc,bench_lanes,4
kalymnos_vlc,bench_load_end_ns,89754.7
kalymnos_vlc,bench_load_start_ns,9795.4
kalymnos_vlc,cell_area_um2,595519
kalymnos_vlc,coefficients_per_lane_cycle,1
kalymnos_vlc,core_area_um2,3.97968e+06
kalymnos_vlc,die_area_um2,4.06669e+06
kalymnos_vlc,excepted_endpoints,9904
kalymnos_vlc,exceptions,10
kalymnos_vlc,hold_slack_ns,0.053053
kalymnos_vlc,max_delays_ns,7.2727
kalymnos_vlc,period_ns,7.2727
kalymnos_vlc,power_mw,55.5992
kalymnos_vlc,setup_slack_ns,0.974859
kalymnos_vlc,synth_cells,26022
kalymnos_vlc,timed_endpoints,30863
kalymnos_vlc,wire_length_um,2.51243e+06
