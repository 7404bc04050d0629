source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set ::env(SDC_FILES) constraints/fpr_top.func.sdc
load_stage 4_cts {SS}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1
