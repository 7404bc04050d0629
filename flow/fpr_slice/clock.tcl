# TREE
# The tables' clock pins are left out of the tree and hung on it afterwards ahead of the registers, so
# that their 50 ps hold is met at every corner without chains of hold buffers
set macro_clocks [detach_macro_clocks $macros]
# GROUP GATES
# Each group gate is cloned for each leaf cluster of its registers and placed there, and the tree
# builder leaves the gates' outputs alone (flow/lib/clock.tcl, clone_group_gates)
set gate_outputs [clone_group_gates [list $root_gate] $clock_cluster_size $clock_gate_master \
  $clock_cluster_diameter_um $clock_gate_enable_buffer]
# GATE ENABLES
# The copies multiply and spread the loads of each gate's enable and test enable, which placement's
# repair saw with one gate: run 20's enable of u_puq.entry_data[0]'s gate, one AND3x1 driving the gate,
# its six copies and five logic inputs, read 316.8 ps at SS here and 329.7 ps routed, over the 320 ps
# limit. Every net that a clock gate's enable pins load is repaired for slew once the copies stand
# (flow/lib/util.tcl, repair_net_slew); the ECO repairs again on the routed extraction.
estimate_parasitics -placement
set enable_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && $net ni $enable_nets} {
        lappend enable_nets $net
      }
    }
  }
}
repair_net_slew $tree_max_slew_ps $tree_slew_margin_pct $tree_slew_buffer 0 $enable_nets tree_slew
detailed_placement
estimate_parasitics -placement
set_cts_config -skip_nets [lmap net $gate_outputs {$net getName}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# ROOT GATE
# The root gate is clocked from the port's net, and the tree builder's delay chain on the ungated
# branch that balanced the gate's two stages is shortened to the registers' median
advance_root_gate $root_gate $root_gate_master $clock_port
estimate_parasitics -placement
trim_delay_chains $clock_port $clock_balance_tolerance_ps

# BALANCE
# Branches below the synthesized clock gates that arrive early get delay buffers up to the
# registers' median arrival
balance_gated_groups $clock_port $gate_balance_share $clock_balance_tolerance_ps $clock_delay_buffer
lassign [attach_macro_clocks $macro_clocks $macro_clock_lead_ps $macro_group_um $clock_root_buffer \
  $macro_leaf_buffer] target measured
puts [format "macro clock: %.1f ps against %.1f ps" $measured $target]

report_clock_latency -clock $clock_port > $out_dir/reports/4_cts_latency.txt
