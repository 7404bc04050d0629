# Trial: the ECO's detailed route of run 14's top (2 hold buffers, 4 released nets) as one pass in
# incremental rip-up mode and then passes in DRC rip-up mode, in the stock schedule's order
read_db /var/cache/glomma-fpr/release14/repo/build/fpr_top/5_eco_global.odb
set_thread_count 6
set start [clock seconds]
set pa [expr {$::env(NOPA) ? "-no_pin_access" : ""}]
detailed_route -single_step_dr {*}$pa -output_drc $::env(D)/step_drc.rpt -verbose 1
set S 8; set M 32
# iteration 0 of the stock schedule, in INCR mode: routes only the nets without wires
drt::step_dr 7 $::env(OFFSET) 3 $S 0 $S 0.95 3 1
puts "step: INCR pass markers [drt::detailed_route_num_drvs] at [expr {[clock seconds]-$start}] s"
set schedule [list \
  [list 7 0 8 $S $M [expr {2*$S}] 0.95 0 0] [list 7 -1 8 $S $M [expr {2*$S}] 0.95 0 0] \
  [list 7 -2 8 $S $M [expr {2*$S}] 0.95 0 0] [list 7 -3 8 $S $M [expr {2*$S}] 0.95 0 0] \
  [list 7 -4 8 $S $M [expr {2*$S}] 0.95 0 0] [list 7 -5 8 $S $M [expr {2*$S}] 0.95 0 0] \
  [list 7 -6 8 $S $M [expr {2*$S}] 0.95 0 0] [list 7 0 8 [expr {2*$S}] $M [expr {3*$S}] 0.95 0 0] \
  [list 7 -1 8 [expr {2*$S}] $M [expr {3*$S}] 0.95 0 0] [list 7 -2 8 [expr {2*$S}] $M [expr {3*$S}] 0.95 0 0]]
foreach args $schedule {
  if {[drt::detailed_route_num_drvs] == 0} break
  drt::step_dr {*}$args
  puts "step: DRC pass markers [drt::detailed_route_num_drvs] at [expr {[clock seconds]-$start}] s"
}
drt::step_end
puts "step: final markers [drt::detailed_route_num_drvs] at [expr {[clock seconds]-$start}] s"
set n 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr n }
}
puts "step: nets with 2 or more pins and no wire $n"
write_db $::env(D)/step_eco.odb
