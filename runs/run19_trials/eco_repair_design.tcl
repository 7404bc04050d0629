source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
set block_name fpr_top
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4
load_stage 5_route {SS FF}
rename_for_netlist
global_route -start_incremental
foreach corner {SS FF} { read_spef -corner $corner $out_dir/5_route.spef }
report_check_types -max_slew -max_capacitance -violators
puts "probe: repair_design $::env(OPTS)"
repair_design {*}$::env(OPTS)
report_check_types -max_slew -max_capacitance -violators
