source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set stage $::env(STAGE)
file mkdir $out_dir/views

# ABSTRACT
if {![info exists ::env(CORNER)]} {
  read_db $out_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef.tmp

  # The obstructions cover the drawn shapes only. They are widened to the whole outline, so that
  # the top puts no straps or cells in the block's margins.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %.3f %.3f ;" [micron [$die xMax]] [micron [$die yMax]]]
  set channel [open $out_dir/views/$design.lef.tmp]
  set text [read $channel]
  close $channel
  set start [string first "  OBS" $text]
  set obstructions [regsub -all -line {RECT\s.*;} [string range $text $start end] $outline]
  set channel [open $out_dir/views/$design.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
  file delete $out_dir/views/$design.lef.tmp
  exit
}

# TIMING MODEL
# One corner in each session, because with several loaded every view takes the slow corner's
# clock-to-output. The constraints leave out the input drivers, which the model would otherwise
# fold into every arc.
set corner $::env(CORNER)
set ::timing_view 1
load_stage $stage [list $corner]
# The final stage's SPEF is read back, since extract_parasitics alone leaves the timer without wire
# parasitics
if {$stage eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
# The registers' mean clock arrival from the clock pin, which the top balances its clock pin
# against. The view's clock tree paths span the macros' early clocks as well.
set channel [open $out_dir/views/${design}_$corner.insertion w]
puts $channel [format %.1f [mean_register_arrival_ps]]
close $channel
write_timing_model -library_name ${design}_$corner $out_dir/views/${design}_$corner.lib.tmp
file rename -force $out_dir/views/${design}_$corner.lib.tmp $out_dir/views/${design}_$corner.lib
