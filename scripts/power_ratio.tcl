source flow/lib/kit.tcl
set out_dir $::env(POWER_OUT)

# VIEWS
# The typical corner, at which power is signed off. The macros have no other view.
foreach library [kit_liberty TT {LVT SLVT RVT}] {
  read_liberty $library
}
foreach macro $::env(POWER_MACROS) {
  read_liberty [macro_liberty $macro]
}

# NETLIST AND PARASITICS
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(POWER_TOP)
foreach {path spef} $::env(POWER_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Drivers without parasitics are listed, and only those that drive nothing may stay so
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt
set listing [open $out_dir/parasitics.txt]
set loaded 0
foreach line [split [read $listing] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq {}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set port [get_ports -quiet [get_full_name $net]]
  if {$port ne {} && [get_property $port direction] eq "output"} {
    incr loads
  }
  if {$loads > 0} {
    if {$loaded < 20} {
      puts "unannotated driver with loads: $name"
    }
    incr loaded
  }
}
close $listing
puts "unannotated_loaded_drivers $loaded"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
# The macros are found by master name, so their own power and that of the nets they drive are taken out by instance
set macro_cells {}
foreach macro $::env(POWER_MACROS) {
  lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro"]
}
puts "macro_instances [llength $macro_cells]"
# The JSON report rounds to three digits by default, which puts 1 mW steps on a 220 mW total
report_power -digits 6 -format json > $out_dir/design.json
report_power -instances $macro_cells -digits 6 -format json > $out_dir/macros.json
report_power
