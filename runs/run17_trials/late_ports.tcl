source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set ::env(SDC_FILES) constraints/fpr_top.func.sdc
set stage $::env(PROBE_STAGE)
load_stage $stage {SS}
if {$stage eq "5_route" || $stage eq "6_final"} { read_spef $out_dir/$stage.spef } else { estimate_parasitics -placement }
set ::clock_tree_built 1
set regs [port_registers $clock_port [concat $clock_pins $test_controls]]
set mean [clock_mean_arrival_ps $clock_port]
set arr {}
foreach it $regs { set a [arrival_ps [iterm_pin $it]]; if {$a ne ""} { lappend arr [list $it $a] } }
set arr [lsort -real -index 1 $arr]
set pt 0.0; foreach x $arr { set pt [expr {$pt + [lindex $x 1]}] }; set pm [expr {$pt / [llength $arr]}]
puts [format "port registers %d clock mean %.1f port mean %.1f min %.1f max %.1f" [llength $arr] $mean $pm [lindex $arr 0 1] [lindex $arr end 1]]
foreach x [lrange $arr end-9 end] {
  lassign $x it a
  set inst [$it getInst]
  lassign [$inst getLocation] ix iy
  puts [format "LATE %-60s %.1f at %.1f %.1f net %s" [$inst getName] $a [expr {$ix/1000.0}] [expr {$iy/1000.0}] [[$it getNet] getName]]
  set net [$it getNet]
  set n 0
  while {$net ne "NULL" && $n < 12} {
    set drv [net_driver_iterm $net]
    if {$drv eq ""} break
    set d [$drv getInst]
    lassign [$d getLocation] x y
    puts [format "   %-40s %-22s at %.1f %.1f out %s fanout %d" [$d getName] [[$d getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [arrival_ps [iterm_pin $drv]] [llength [$net getITerms]]]
    set a2 [$d findITerm A]
    if {$a2 eq "NULL"} break
    set net [$a2 getNet]
    incr n
  }
}
foreach x [lrange $arr 0 4] { lassign $x it a; puts [format "EARLY %-60s %.1f" [[$it getInst] getName] $a] }
if {[info exists ::env(PROBE_MATCH)]} {
  foreach x $arr {
    lassign $x it a
    if {[string match $::env(PROBE_MATCH) [[$it getInst] getName]]} {
      puts [format "MATCH %-60s %.1f net %s" [[$it getInst] getName] $a [[$it getNet] getName]]
    }
  }
}
