source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_slice
source flow/fpr_slice/setup.tcl
set out_dir build/fpr_slice
load_stage 5_eco {SS}
read_spef build/fpr_slice/5_eco.spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
