source /work/main/flow/lib/kit.tcl
source /work/main/flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set_thread_count 4
load_stage 4_cts {SS FF}
estimate_parasitics -placement
if {[info exists ::env(BAD)]} { rename get_property get_property_real; proc get_property {args} { set v [get_property_real {*}$args]; expr {$v eq "SI" ? "SIX" : $v} } }
set before [llength [[ord::get_db_block] getInsts]]
if {[info exists ::env(SIM)]} { set ::scan_input_hold_margin_ps $::env(SIM) }
repair_hold_paths $hold_margin_ps
puts "hops: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added by repair_hold_paths on run 15's tree database"
