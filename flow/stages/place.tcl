source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4

load_stage 2_floorplan {SS}

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_planned_pins
# A level may add options, such as routability-driven placement where global routing would otherwise detour
global_placement -timing_driven -density $place_density {*}[expr {[info exists place_options] ? $place_options : {}}]

# SCAN CHAINS
stitch_scan_chains $scan_chains $asynchronous_inputs $scan_band_um $out_dir/reports/scan_chains.txt

# ELECTRICAL REPAIR
# The test controls are constant in the functional SDC, so buffer_ports and repair_design would
# leave scan_en driving every SE pin unbuffered; they are freed for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_controls]
buffer_ports {*}[expr {[info exists port_buffers] ? $port_buffers : {-inputs -outputs}}]
if {[info exists logic_input_buffers] && $logic_input_buffers} {
  buffer_logic_inputs $port_buffer_cell
}
repair_design {*}[expr {[info exists repair_design_options] ? $repair_design_options : {}}]
set_case_analysis 0 [get_ports $test_controls]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
