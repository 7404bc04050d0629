# TREE
# The macros stay sinks of the tree builder, which gives them a macro tree of their own. Their
# arrival against the registers' is in the latency report.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load

report_clock_latency -clock $clock_port > $out_dir/reports/4_cts_latency.txt
