source flow/lib/kit.tcl
set corner $::env(CORNER)
set out_file $::env(POWER_OUT)

# VIEWS
# The macros have a typical view only, which every corner reads. The kit's timing groups on output
# ports are ignored by the timer.
suppress_msg 1212
foreach library [kit_liberty $corner {LVT SLVT}] {
  read_liberty $library
}
foreach macro $::env(POWER_MACROS) {
  read_liberty [macro_liberty $macro]
}

# NETLISTS AND PARASITICS
# The whole block, with each slice copy annotated from the slice's own extraction
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(POWER_TOP)
read_spef $::env(POWER_TOP_SPEF)
foreach copy [get_cells -filter "ref_name == $::env(POWER_BLOCK)"] {
  read_spef -path [get_full_name $copy] $::env(POWER_BLOCK_SPEF)
}

# CONSTRAINTS AND ACTIVITY
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power
report_power -digits 6 -format json > $out_file.tmp
file rename -force $out_file.tmp $out_file
