# Trial of the ECO stage's repair (flow/stages/eco.tcl at HEAD, repair only) on run 15's routed top
source /work/main/flow/lib/kit.tcl
source /work/main/flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set_thread_count 4
load_stage 5_route {SS FF}
global_route -start_incremental
foreach corner {SS FF} { read_spef -corner $corner $out_dir/5_route.spef }
report_worst_slack -min -digits 1
set input_hold_margin_ps $eco_input_hold_margin_ps
unset -nocomplain scan_input_hold_margin_ps
set before [llength [[ord::get_db_block] getInsts]]
repair_hold_paths $eco_hold_margin_ps
repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap,sizeup,swap
puts "ecotrial: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
