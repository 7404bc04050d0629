# TREE
# The tables' clock pins are left out of the tree and hung on it afterwards ahead of the registers, so
# that their 50 ps hold is met at every corner without chains of hold buffers
set macro_clocks [detach_macro_clocks $macros]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# BALANCE
# Branches below the synthesized clock gates that arrive early get delay buffers up to the
# registers' median arrival
balance_gated_groups $clock_port $gate_balance_share $clock_balance_tolerance_ps $clock_delay_buffer
lassign [attach_macro_clocks $macro_clocks $macro_clock_lead_ps $macro_group_um $clock_root_buffer \
  $macro_leaf_buffer] target measured
puts [format "macro clock: %.1f ps against %.1f ps" $measured $target]

report_clock_latency -clock $clock_port > $out_dir/reports/4_cts_latency.txt
