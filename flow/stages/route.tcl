source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4

load_stage 4_cts {SS FF}

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/5_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Only the nets that the repair touches are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
# Extraction read hold up to 40 ps worse than these estimates on the routed slice, so the margin
# is widened by that much here
set extraction_margin_ps 40
unset_case_analysis [get_ports $test_controls]
repair_timing -hold -hold_margin [expr {$hold_margin_ps + $extraction_margin_ps}] -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $test_controls]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out_dir/reports/5_route_congestion_repair.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas

estimate_parasitics -global_routing
report_stage 5_route
write_stage 5_route
