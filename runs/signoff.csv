name,figure,value
fpr_slice,bench_cycles,10000
fpr_slice,bench_idle_end_ns,85051.3
fpr_slice,bench_idle_start_ns,2731.3
fpr_slice,bench_psid_latency_cycles,10
fpr_slice,bench_reverse_order_fragments_per_cycle,0.657
fpr_slice,bench_throughput_gfps,2.417
fpr_slice,bench_workload_end_ns,14681.8
fpr_slice,bench_workload_start_ns,2921.8
fpr_slice,cell_area_um2,3627.14
fpr_slice,core_area_um2,12815.5
fpr_slice,die_area_um2,13816
fpr_slice,excepted_endpoints,0
fpr_slice,exceptions,2
fpr_slice,hold_slack_ns,0.010222
fpr_slice,period_ns,1.176
fpr_slice,power_mw,82.9883
fpr_slice,setup_slack_ns,0.031309
fpr_slice,synth_cells,22082
fpr_slice,timed_endpoints,21922
fpr_slice,wire_length_um,183138
fpr_top,bench_cycles,10000
fpr_top,bench_idle_end_ns,85051.3
fpr_top,bench_idle_start_ns,2731.3
fpr_top,bench_psid_latency_cycles,10
fpr_top,bench_reverse_order_fragments_per_cycle,0.657
fpr_top,bench_throughput_gfps,2.417
fpr_top,bench_workload_end_ns,14681.8
fpr_top,bench_workload_start_ns,2921.8
fpr_top,cell_area_um2,8827.78
fpr_top,core_area_um2,76061.9
fpr_top,die_area_um2,78464.5
fpr_top,excepted_endpoints,332
fpr_top,exceptions,15
fpr_top,hold_slack_ns,0.009816
fpr_top,max_delays_ns,11.176
fpr_top,period_ns,1.176
fpr_top,power_mw,378.493
fpr_top,setup_slack_ns,0.015335
fpr_top,synth_cells,44878
fpr_top,timed_endpoints,50758
fpr_top,wire_length_um,557152
