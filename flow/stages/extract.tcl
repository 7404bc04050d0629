source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set stage $::env(STAGE)
set_thread_count 4

# The database is not written back, because extraction drops the router's patches
read_db $out_dir/$stage.odb
rename_for_netlist
read_kit_liberty {SS}
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $out_dir/$stage.spef.tmp
file rename -force $out_dir/$stage.spef.tmp $out_dir/$stage.spef
