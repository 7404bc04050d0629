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
  set pins [string range $text 0 [expr {$start - 1}]]

  # Each supply pin strap is written in pieces. The top's IR analysis draws a block's current at the
  # centre of each pin shape, which for whole straps puts the slice's full current on the M8 straps
  # across its middle, where the slice's own grid spreads it over the whole height.
  foreach net {VDD VSS} {
    set first [string first "  PIN $net\n" $pins]
    set last [string first "  END $net\n" $pins $first]
    set section [string range $pins $first $last]
    set pieces {}
    foreach line [split $section \n] {
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
          $y1 - $y0 > 2 * $supply_pin_piece_um} {
        set count [expr {int(($y1 - $y0) / $supply_pin_piece_um)}]
        set step [expr {($y1 - $y0) / $count}]
        for {set piece 0} {$piece < $count} {incr piece} {
          lappend pieces [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$y0 + $piece * $step}] $x1 \
            [expr {$piece == $count - 1 ? $y1 : $y0 + ($piece + 1) * $step}]]
        }
      } else {
        lappend pieces $line
      }
    }
    set pins [string replace $pins $first $last [join $pieces \n]]
  }
  set channel [open $out_dir/views/$design.lef w]
  puts -nonewline $channel "$pins$obstructions"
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
