source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
set block_name fpr_top
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4
load_stage 5_route {SS FF}
rename_for_netlist
global_route -start_incremental
foreach corner {SS FF} { read_spef -corner $corner $out_dir/5_route.spef }
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
puts "probe: repair_design $::env(OPTS)"
repair_design {*}$::env(OPTS)
set new {}
foreach inst [$block getInsts] { if {![dict exists $before [$inst getName]]} { lappend new $inst } }
foreach inst $new { puts "probe: new [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] (before legalization)" }
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $new $inst] < 0} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $new { puts "probe: new [$inst getName] at [$inst getLocation] (legalized)" }
set nets {}
foreach inst $new { foreach it [$inst getITerms] { set n [$it getNet]; if {$n ne "NULL" && ![$n isSpecial] && [lsearch $nets $n] < 0} { lappend nets $n } } }
foreach n $nets { if {[$n getWire] ne "NULL"} { odb::dbWire_destroy [$n getWire] } ; puts "probe: net [$n getName]" }
global_route -end_incremental
estimate_parasitics -global_routing
foreach n $nets { foreach it [$n getITerms] { if {[$it isInputSignal]} { set p [iterm_pin $it]; puts "probe: [get_full_name $p] slew [get_property $p slew_max]" } } }
