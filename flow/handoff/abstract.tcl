source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set handoff_dir $::env(HANDOFF_DIR)

read_db $out_dir/6_final.odb
write_abstract_lef $handoff_dir/$design.lef.drawn

# OBSTRUCTIONS
# Every layer up to the top signal layer is blocked over the whole outline, so that the chip puts
# no cell or wire in the block's margins. The other power layers keep their straps as drawn, and
# the supply pin layer carries the pins alone.
set die [[ord::get_db_block] getDieArea]
set outline [format "     RECT  0 0 %.3f %.3f ;" [micron [$die xMax]] [micron [$die yMax]]]
set top_signal_layer [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
set channel [open $handoff_dir/$design.lef.drawn]
set text [read $channel]
close $channel
set start [string first "  OBS" $text]
set finish [string first "  END\nEND $design" $text]
if {$start < 0 || $finish < $start} {
  error "abstract of $design has no obstruction section"
}
set obstructions "  OBS\n"
set layer ""
foreach line [split [string range $text $start [expr {$finish - 1}]] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$layer eq $supply_pin_layer} {
      continue
    }
    append obstructions "    LAYER $layer ;\n"
    if {$level <= $top_signal_layer} {
      append obstructions "$outline\n"
    }
  } elseif {[regexp {^\s*RECT\s} $line] && $layer ne $supply_pin_layer} {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > $top_signal_layer} {
      append obstructions "$line\n"
    }
  }
}
set channel [open $handoff_dir/$design.lef.tmp w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $finish end]"
close $channel
file rename -force $handoff_dir/$design.lef.tmp $handoff_dir/$design.lef
file delete $handoff_dir/$design.lef.drawn
