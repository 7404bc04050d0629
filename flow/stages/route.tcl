source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count $route_threads

load_stage 4_cts {SS FF}

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/5_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The repair runs on the global routes' parasitics, and the nets that it changes are routed again
# afterwards
estimate_parasitics -global_routing
if {[info exists global_route_repair_design] && $global_route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold_paths $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/reports/5_route_congestion_repair.rpt

# DETAILED ROUTE
# A level may bound the router's passes, so that a slow tail still leaves a database to judge
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt \
  -droute_end_iter [expr {[info exists route_passes] ? $route_passes : 64}] -verbose 1
check_antennas

estimate_parasitics -global_routing
report_stage 5_route
write_stage 5_route
