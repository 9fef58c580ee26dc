name,figure,value
tae,bench_channel_msps,640
tae,bench_cycles,38282
tae,bench_interp_latency_cycles,10
tae,bench_mac_lanes,16
tae,bench_trigger_latency_cycles,8
tae,cell_area_um2,411889
tae,core_area_um2,2.96755e+06
tae,die_area_um2,3.19306e+06
tae,excepted_endpoints,110
tae,exceptions,14
tae,hold_slack_ns,-0.707097
tae,interp_overhead_cycles,2
tae,max_delays_ns,12.5
tae,period_ns,12.5
tae,power_mw,112.655
tae,setup_slack_ns,-11.023
tae,synth_cells,27402
tae,timed_endpoints,28415
tae,wire_length_um,3.25135e+06
