name,figure,value
l2_cluster,bench_line_return_cycles,4
l2_cluster,bench_probe_round_trip_cycles,10
l2_cluster,bench_remote_return_cycles,6.48
l2_cluster,cell_area_um2,10967
l2_cluster,core_area_um2,630086
l2_cluster,die_area_um2,630086
l2_cluster,excepted_endpoints,2249
l2_cluster,exceptions,18
l2_cluster,hold_slack_ns,0.016545
l2_cluster,max_delays_ns,1.35
l2_cluster,period_ns,0.909
l2_cluster,power_mw,807.651
l2_cluster,setup_slack_ns,-0.02345
l2_cluster,synth_cells,31810
l2_cluster,timed_endpoints,54004
l2_cluster,wire_length_um,2361820
l2_slice,bench_line_return_cycles,4
l2_slice,bench_probe_round_trip_cycles,10
l2_slice,bench_remote_return_cycles,6.48
l2_slice,cell_area_um2,6324.26
l2_slice,core_area_um2,54475.5
l2_slice,die_area_um2,54475.5
l2_slice,excepted_endpoints,0
l2_slice,exceptions,2
l2_slice,hold_slack_ns,0.001495
l2_slice,period_ns,0.909
l2_slice,power_mw,98.7054
l2_slice,setup_slack_ns,0.011507
l2_slice,synth_cells,25505
l2_slice,timed_endpoints,43540
l2_slice,wire_length_um,558560
