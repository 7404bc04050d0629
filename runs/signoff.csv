name,figure,value
fpr_slice,bench_cycles,10000
fpr_slice,bench_early_no_way_percent,0
fpr_slice,bench_given_up_past_unused_way,0
fpr_slice,bench_idle_end_ns,85051.3
fpr_slice,bench_idle_start_ns,2731.3
fpr_slice,bench_psid_latency_cycles,10
fpr_slice,bench_reverse_order_fragments_per_cycle,0.656
fpr_slice,bench_throughput_gfps,2.411
fpr_slice,bench_workload_end_ns,14681.8
fpr_slice,bench_workload_start_ns,2921.8
fpr_slice,cell_area_um2,3836.17
fpr_slice,core_area_um2,13349.4
fpr_slice,die_area_um2,14368.6
fpr_slice,excepted_endpoints,0
fpr_slice,exceptions,2
fpr_slice,hold_slack_ns,0.010139
fpr_slice,period_ns,1.176
fpr_slice,power_mw,84.1239
fpr_slice,setup_slack_ns,0.024657
fpr_slice,synth_cells,23606
fpr_slice,timed_endpoints,22978
fpr_slice,wire_length_um,192399
fpr_top,bench_cycles,10000
fpr_top,bench_early_no_way_percent,0
fpr_top,bench_given_up_past_unused_way,0
fpr_top,bench_idle_end_ns,85051.3
fpr_top,bench_idle_start_ns,2731.3
fpr_top,bench_psid_latency_cycles,10
fpr_top,bench_reverse_order_fragments_per_cycle,0.656
fpr_top,bench_throughput_gfps,2.411
fpr_top,bench_workload_end_ns,14681.8
fpr_top,bench_workload_start_ns,2921.8
fpr_top,cell_area_um2,8690.93
fpr_top,core_area_um2,78375.6
fpr_top,die_area_um2,80815.5
fpr_top,excepted_endpoints,332
fpr_top,exceptions,15
fpr_top,hold_slack_ns,0.008642
fpr_top,max_delays_ns,11.176
fpr_top,period_ns,1.176
fpr_top,power_mw,383.169
fpr_top,setup_slack_ns,0.005533
fpr_top,synth_cells,44878
fpr_top,timed_endpoints,50758
fpr_top,wire_length_um,551499
