source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# DATABASE, VIEWS AND PARASITICS
# One corner in the session, since with several loaded every arc takes the slow corner's
# clock-to-output. The parasitics go in ahead of the constraints, so that the port budgets count
# from the register nearest the routed mean arrival, as in sign-off.
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_kit_liberty [list $corner]
read_spef $out_dir/6_final.spef

# The input drivers stay out, because the model would fold the clock port's driver into every arc
set ::timing_view 1
read_constraints

# INSERTION DELAY
# Clock arrival at the level's own registers, for each clock
set channel [open $handoff_dir/${design}_$corner.insertion.csv.tmp w]
puts $channel "clock,registers,mean_ps,min_ps,max_ps"
foreach clock [get_clocks *] {
  set arrivals {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [arrival_ps [get_full_name $pin]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register arrival for clock [get_name $clock]"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $channel [format "%s,%d,%.1f,%.1f,%.1f" [get_name $clock] [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $channel
file rename -force $handoff_dir/${design}_$corner.insertion.csv.tmp $handoff_dir/${design}_$corner.insertion.csv

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.timing.lib.tmp
file rename -force $handoff_dir/${design}_$corner.timing.lib.tmp $handoff_dir/${design}_$corner.timing.lib
