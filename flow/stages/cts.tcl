source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4

load_stage 3_place {SS FF}
estimate_parasitics -placement

# CLOCK TREE
source flow/$block_name/clock.tcl

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SCAN ORDER
reorder_scan_chains $scan_chains $asynchronous_inputs $scan_band_um $scan_bin_ps $out_dir/reports/scan_order.txt \
  [expr {[info exists scan_leaf_band_um] ? $scan_leaf_band_um : 0}]
estimate_parasitics -placement

# PORT REGISTERS
# A level may delay its early port registers towards the clock's mean. They are measured only now,
# because with the constraints read before the tree 272 of them read more than 25 ps early, against 7 after it,
# and after the scan reorder, whose new chain ends are port registers too. Top run 13 balanced them ahead of the
# reorder and left six chain ends 85 to 92 ps early.
if {[info exists port_register_window_ps]} {
  balance_port_registers $clock_port [concat $clock_pins $test_controls] $port_register_window_ps \
    $port_register_target_ps $clock_delay_buffer $port_register_cluster_size $port_register_cluster_span_um
  estimate_parasitics -placement
}

# BLOCK CLOCK TRIM
# A level with hardened blocks trims their clock chains on the legalized placement, once the port
# registers' delay buffers have settled the mean that the chains aim at (flow/lib/clock.tcl, trim_block_clocks)
if {[info exists clock_block_fast_buffer]} {
  trim_block_clocks $clock_port $slice_insertion $clock_block_offset_ps $clock_block_trim_tolerance_ps \
    $clock_delay_buffer $clock_block_fast_buffer
  estimate_parasitics -placement
}

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold_paths $hold_margin_ps

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $out_dir/reports/4_cts_skew.txt
write_stage 4_cts
