source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4

# NETLIST
read_kit_lefs
read_kit_liberty {SS}
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints

# SCAN FLOPS
swap_scan_flops $scan_enable

# OUTLINE, MACROS, GRID AND PINS
source flow/$block_name/floorplan.tcl
apply_routing_settings

# TIE CELLS
repair_tie_fanout -separation 1 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
remove_unloaded_ties

# REPORTS
file mkdir $out_dir/reports
report_stage 2_floorplan
write_stage 2_floorplan
