name,figure,value
tae,bench_channel_msps,640
tae,bench_cycles,38282
tae,bench_interp_latency_cycles,11
tae,bench_mac_lanes,16
tae,bench_trigger_latency_cycles,8
tae,cell_area_um2,433459
tae,core_area_um2,3.31813e+06
tae,die_area_um2,3.55636e+06
tae,excepted_endpoints,108
tae,exceptions,15
tae,hold_slack_ns,0.035843
tae,interp_overhead_cycles,3
tae,max_delays_ns,12.5
tae,period_ns,12.5
tae,power_mw,108.847
tae,setup_slack_ns,0.060887
tae,synth_cells,27130
tae,timed_endpoints,28139
tae,wire_length_um,2.62586e+06
