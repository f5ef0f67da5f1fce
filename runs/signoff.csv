name,figure,value
csi_engine-base,bench_cycles,7724
csi_engine-base,bench_lanes,3
csi_engine-base,bench_pair_interval_cycles,11
csi_engine-base,bench_query_latency_cycles,29
csi_engine-base,bench_workload_end_ns,6470
csi_engine-base,bench_workload_start_ns,44
csi_engine-base,cell_area_um2,9290.61
csi_engine-base,core_area_um2,31961.9
csi_engine-base,die_area_um2,33260.6
csi_engine-base,excepted_endpoints,2338
csi_engine-base,exceptions,12
csi_engine-base,hold_slack_ns,0.008226
csi_engine-base,max_delays_ns,10.8889
csi_engine-base,pair_interval_lane_cycles,33
csi_engine-base,period_ns,0.888888
csi_engine-base,power_mw,144.633
csi_engine-base,setup_slack_ns,0.014878
csi_engine-base,synth_cells,68861
csi_engine-base,timed_endpoints,30488
csi_engine-base,wire_length_um,482116
csi_engine-narrow,bench_cycles,7724
csi_engine-narrow,bench_lanes,3
csi_engine-narrow,bench_pair_interval_cycles,11
csi_engine-narrow,bench_query_latency_cycles,29
csi_engine-narrow,bench_workload_end_ns,6470
csi_engine-narrow,bench_workload_start_ns,44
csi_engine-narrow,cell_area_um2,9209.34
csi_engine-narrow,core_area_um2,29379
csi_engine-narrow,die_area_um2,30597.9
csi_engine-narrow,excepted_endpoints,2338
csi_engine-narrow,exceptions,12
csi_engine-narrow,hold_slack_ns,0.008675
csi_engine-narrow,max_delays_ns,10.8889
csi_engine-narrow,pair_interval_lane_cycles,33
csi_engine-narrow,period_ns,0.888888
csi_engine-narrow,power_mw,144.094
csi_engine-narrow,setup_slack_ns,0.011682
csi_engine-narrow,synth_cells,68861
csi_engine-narrow,timed_endpoints,30488
csi_engine-narrow,wire_length_um,449134
