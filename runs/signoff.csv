name,figure,value
l2_cluster,bench_line_return_cycles,4
l2_cluster,bench_probe_round_trip_cycles,10
l2_cluster,bench_remote_return_cycles,6.48
l2_cluster,cell_area_um2,11634.6
l2_cluster,core_area_um2,630086
l2_cluster,die_area_um2,630086
l2_cluster,excepted_endpoints,26409
l2_cluster,exceptions,20
l2_cluster,hold_slack_ns,0.003367
l2_cluster,max_delays_ns,31.35
l2_cluster,multicycles,5
l2_cluster,period_ns,0.909
l2_cluster,power_mw,804.885
l2_cluster,setup_slack_ns,0.010841
l2_cluster,synth_cells,32656
l2_cluster,timed_endpoints,68117
l2_cluster,wire_length_um,2.38171e+06
l2_cluster_b,bench_line_return_cycles,4
l2_cluster_b,bench_probe_round_trip_cycles,10
l2_cluster_b,bench_remote_return_cycles,6.48
l2_cluster_b,cell_area_um2,11069.5
l2_cluster_b,core_area_um2,630086
l2_cluster_b,die_area_um2,630086
l2_cluster_b,excepted_endpoints,26424
l2_cluster_b,exceptions,20
l2_cluster_b,hold_slack_ns,0.005011
l2_cluster_b,max_delays_ns,31.35
l2_cluster_b,multicycles,5
l2_cluster_b,period_ns,0.909
l2_cluster_b,power_mw,810.519
l2_cluster_b,setup_slack_ns,0.001476
l2_cluster_b,synth_cells,32654
l2_cluster_b,timed_endpoints,68135
l2_cluster_b,wire_length_um,2.36856e+06
l2_slice,bench_line_return_cycles,4
l2_slice,bench_probe_round_trip_cycles,10
l2_slice,bench_remote_return_cycles,6.48
l2_slice,cell_area_um2,6333.3
l2_slice,core_area_um2,54475.5
l2_slice,die_area_um2,54475.5
l2_slice,excepted_endpoints,19206
l2_slice,exceptions,3
l2_slice,hold_slack_ns,0.002377
l2_slice,multicycles,5
l2_slice,period_ns,0.909
l2_slice,power_mw,98.5378
l2_slice,setup_slack_ns,0.00189
l2_slice,synth_cells,25122
l2_slice,timed_endpoints,53153
l2_slice,wire_length_um,534641
l2_slice_b,bench_line_return_cycles,4
l2_slice_b,bench_probe_round_trip_cycles,10
l2_slice_b,bench_remote_return_cycles,6.48
l2_slice_b,cell_area_um2,6333.3
l2_slice_b,core_area_um2,54475.5
l2_slice_b,die_area_um2,54475.5
l2_slice_b,excepted_endpoints,19206
l2_slice_b,exceptions,3
l2_slice_b,hold_slack_ns,0.000503
l2_slice_b,multicycles,5
l2_slice_b,period_ns,0.909
l2_slice_b,power_mw,98.5392
l2_slice_b,setup_slack_ns,0.00097
l2_slice_b,synth_cells,25045
l2_slice_b,timed_endpoints,53157
l2_slice_b,wire_length_um,535171
