source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/clock.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set ::env(SDC_FILES) constraints/fpr_top.func.sdc
set stage $::env(PROBE_STAGE)
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "SS"}]
load_stage $stage [list $corner]
if {$stage eq "5_route"} { read_spef $out_dir/5_route.spef } else { estimate_parasitics -placement }
puts "top register mean [format %.1f [mean_register_arrival_ps]]"
foreach s {0 1 2 3} {
  set inst [[ord::get_db_block] findInst u_slice$s]
  set it [$inst findITerm clk_core]
  puts [format "u_slice%d pin %.1f" $s [arrival_ps [iterm_pin $it]]]
  # walk back the chain
  set net [$it getNet]
  set n 0
  while {$net ne "NULL" && $n < 40} {
    set drv [net_driver_iterm $net]
    if {$drv eq ""} break
    set d [$drv getInst]
    lassign [$d getLocation] x y
    set wl 0
    set w [$net getWire]
    if {$w ne "NULL"} { set wl [$w getLength] }
    puts [format "  %-40s %-20s at %.2f %.2f arr_in %s fanout %d wire %.2f" [$d getName] [[$d getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [arrival_ps [iterm_pin [$d findITerm A]]] [llength [$net getITerms]] [expr {$wl/1000.0}]]
    set a [$d findITerm A]
    if {$a eq "NULL"} break
    set net [$a getNet]
    incr n
    if {![string match "*u_slice*" [$d getName]]} break
  }
}
