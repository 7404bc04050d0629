# The top's port registers (as sign-off counts them) against the mean register clock arrival at SS, with
# placement parasitics: the count beyond 58.8 ps, the latest, earliest and slowest-slew clock pins. Run from a folder
# that holds flow/ and build/fpr_top/PROBE_STAGE.odb:
#   PROBE_STAGE=4_cts SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -exit port_register_probe.tcl
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
if {[info exists ::env(PROBE_DIR)]} { set out_dir $::env(PROBE_DIR) }
load_stage $::env(PROBE_STAGE) {SS}
estimate_parasitics -placement
set regs [port_registers $clock_port [concat $clock_pins $test_controls]]
set mean [clock_mean_arrival_ps $clock_port]
set rows {}
foreach it $regs {
  set pin [iterm_pin $it]
  set a [arrival_ps $pin]
  set s [expr {[get_property $pin slew_max] }]
  lappend rows [list [expr {$a - $mean}] $s [[$it getInst] getName] [[$it getNet] getName]]
}
puts [format "port registers %d mean %.1f" [llength $rows] $mean]
set over 0
foreach r $rows { if {abs([lindex $r 0]) > 58.8} {incr over} }
puts "beyond 58.8 ps: $over"
puts "latest:"; foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 7] { puts "  $r" }
puts "earliest:"; foreach r [lrange [lsort -real -increasing -index 0 $rows] 0 4] { puts "  $r" }
puts "slowest slew:"; foreach r [lrange [lsort -real -decreasing -index 1 $rows] 0 7] { puts "  $r" }
