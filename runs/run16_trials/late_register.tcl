source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set ::env(SDC_FILES) constraints/fpr_top.func.sdc
load_stage 6_final {SS}
read_spef $out_dir/6_final.spef
report_checks -to {g_ingress[0].u_ingress.out_request[97]$_SDFF_PN0_/D} -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
