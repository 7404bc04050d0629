source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4

load_stage 5_eco {SS FF}

# FILL
# Each Vt needs its own fillers beside its cells
set fills {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  lappend fills {*}[lmap cell $fill_cells {regsub {_L$} $cell _$tag}]
}
filler_placement $fills
global_connect
check_placement -verbose

# NAMES
rename_for_netlist

# DATABASE
# Written before extraction, which drops the router's patches
write_stage 6_final
write_verilog -remove_cells $fills $out_dir/6_final.v
write_def $out_dir/6_final.def

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final.spef
}
source flow/$block_name/eco.tcl
report_stage 6_final
