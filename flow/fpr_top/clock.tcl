# TREE
# The rule tables' clock pins are left out of the tree and hung on it afterwards ahead of the
# registers, so that their 50 ps hold is met at every corner without chains of hold buffers
set macro_clocks [detach_macro_clocks $macros]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# LONG LEAVES
# Run 7's tree hung the reset synchronizer and the register block in the south channel on a spine leaf
# 117 um away (clock slew 164 ps at 16 pins)
repair_clock_nets -max_wire_length $clock_max_wire_um
estimate_parasitics -placement

# BALANCE
# The branches below the synthesized clock gates and the slices' clock pins are brought to the
# registers' arrival by delay buffers, the slices counting their registers' insertion delay
balance_gated_groups $clock_port $gate_balance_share $clock_balance_tolerance_ps $clock_delay_buffer \
  $gate_advance_passes
lassign [attach_macro_clocks $macro_clocks $macro_clock_lead_ps $macro_group_um $clock_root_buffer \
  $macro_leaf_buffer] target measured
puts [format "macro clock: %.1f ps against %.1f ps" $measured $target]

# SLICE CLOCKS
# The slices come last, timed as after the tree with the constraints read again, and aimed against the mean of
# clk_core's registers alone. Run 12's first tree aimed them before the macro clocks and against a mean that held
# the register port's registers, 9 ps under the mean that the tree stage ended with.
# The view's insertion delay holds for a sharp edge at the slice's pin (12.8 fF), so a strong buffer drives the pin.
# With the last BUFx2 of the chain there, run 12's pins saw 80 ps of slew and the registers 344 ps in place of 327 ps at SS.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set slice_insertion [block_insertion_ps build/$slice_master/views/${slice_master}_SS.insertion]
set slice_offset [expr {$clock_block_offset_ps + [clock_mean_arrival_ps $clock_port] - [mean_register_arrival_ps]}]
balance_block_clocks $clock_port $slice_insertion $clock_block_tolerance_ps $clock_delay_buffer $slice_offset \
  $clock_block_driver

report_clock_latency -clock $clock_port > $out_dir/reports/4_cts_latency.txt
