source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set round $::env(ECO_ROUND)
set_thread_count $route_threads

# SWAPS IN PLACE
if {[info exists ::env(ECO_SWAPS)]} {
  load_stage 5_route {SS FF}
  set block [ord::get_db_block]
  rename_for_netlist
  set channel [open $::env(ECO_SWAPS)]
  set swaps [split [string trim [read $channel]] \n]
  close $channel
  foreach swap $swaps {
    lassign $swap name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "eco: $name cannot take $master"
    }
  }
  puts "eco: [llength $swaps] cells swapped on the routed database"
  write_stage 5_eco
  extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
  write_spef $out_dir/5_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_eco.spef
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_stage 5_eco
  exit
}

load_stage 5_eco_global {SS FF}
set block [ord::get_db_block]

# RELEASED NETS
set access_file $out_dir/5_eco_access.txt
if {$round > $eco_access_rounds + 1} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes every signal net on its guides"
} elseif {[file exists $access_file]} {
  set channel [open $access_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin from DRT-1231 not found"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round routes the nets of [llength $pins] pins without access point again"
}

# DETAILED ROUTE
# A stop on DRT-1231 leaves its pins for the next round and exits with status 2
set passes [expr {[info exists route_passes] ? $route_passes : 64}]
set command [list detailed_route -output_drc $out_dir/reports/5_eco_drc.rpt -droute_end_iter $passes -verbose 1]
if {[catch {tee -variable route_log $command} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![string match *DRT-1231* $message] || $pins eq ""} {
    error $message
  }
  set channel [open $access_file a]
  foreach {line pin} $pins {
    puts $channel $pin
  }
  close $channel
  exit 2
}
# Markers that a bounded router leaves go to sign-off, as after the route stage
puts "eco: [drt::detailed_route_num_drvs] router markers left"
check_antennas
write_stage 5_eco

# PARASITICS AND REPORTS
# Extraction comes after the database is written, because it drops the router's patches
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $out_dir/5_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_eco.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_stage 5_eco
