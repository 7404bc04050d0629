source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name fpr_top
source flow/$block_name/setup.tcl
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
load_stage $stage {SS}
if {$stage eq "6_final"} { read_spef $out_dir/6_final.spef } elseif {$stage eq "5_grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
foreach pinname {wire13513/A _73559_/CLK _73556_/CLK _73560_/CLK _73557_/CLK} {
  set p [get_pins -quiet $pinname]
  if {$p eq ""} { puts "$pinname: missing"; continue }
  puts [format "%s slew %.1f" $pinname [sta::time_sta_ui [get_property $p slew_max]]]
}
# worst clock-pin slews over the whole design
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set pin [get_pins -quiet [iterm_pin $it]]
    if {$pin eq ""} continue
    set s [get_property $pin slew_max]
    if {$s ne ""} { lappend rows [list [iterm_pin $it] [sta::time_sta_ui $s] [$net getName]] }
  }
}
foreach r [lrange [lsort -real -decreasing -index 1 $rows] 0 15] { puts "clock pin $r" }
report_check_types -max_slew -violators
