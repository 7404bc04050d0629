# ECO on the routed database: hold and setup repair on the extracted parasitics, then a routing of
# the nets that it changed. The route stage sources this file in its own session once its detailed
# route is written (eco_in_session), so that the router keeps the state of the block that it routed
# and follows the repair's changes. Top runs 14 and 15 read the routed top back in a new session
# for the ECO, and its first detailed-routing pass went over the whole top (833 markers from the
# router's own check on the unchanged database read back). Run alone, the file reads the routed
# database and routes in sessions of its own, as before.
if {![info exists eco_in_session]} {
  set eco_in_session 0
  source flow/lib/kit.tcl
  source flow/lib/util.tcl
  source flow/lib/scan.tcl
  set block_name $::env(BLOCK)
  source flow/$block_name/setup.tcl
  set out_dir build/$block_name
  set_thread_count $route_threads
  load_stage 5_route {SS FF}
  rename_for_netlist
}
set stage_start [clock seconds]
set block [ord::get_db_block]

# Setup slack of every register data pin and output port, one line each
proc write_setup_slacks {file} {
  set channel [open $file w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
      puts $channel "[get_full_name $pin] $slack"
    }
  }
  close $channel
}

# PARASITICS
# On a routed database the repair times every other net on the extracted parasitics and a net that
# it changes on its global route, which the incremental router keeps up to date. In the route
# stage's session the routed database is extracted by a session of its own, since extraction drops
# the router's patches from the database that it runs on.
global_route -start_incremental
if {$eco_in_session} {
  # The worst setup paths on the global routes' parasitics, to compare with the same paths extracted
  # (scripts/route_correlation.py)
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {cap slew} \
    -digits 1 > $out_dir/reports/5_eco_paths_global.txt
  write_setup_slacks $out_dir/reports/5_eco_slack_global.txt
  set ::env(STAGE) 5_route
  exec openroad -no_init -no_splash -threads 4 -exit flow/stages/extract.tcl >@ stdout 2>@ stderr
}
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_route.spef
}
if {$eco_in_session} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {cap slew} \
    -digits 1 > $out_dir/reports/5_eco_paths_extracted.txt
  write_setup_slacks $out_dir/reports/5_eco_slack_extracted.txt
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# A level may keep the routes of a cell whose new master has the old one's size, pins and metal and via
# obstructions, as a Vt swap has (only the implant layers differ). Top run 12's ECO changed six cells by Vt
# swaps alone, and the detailed route of their 13 nets went over the whole block again (315 violations at
# 20% of the first pass).
set footprints {}
proc master_key {master} {
  global footprints
  if {![info exists ::eco_keep_swap_routes] || !$::eco_keep_swap_routes} {
    return [$master getName]
  }
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
        continue
      }
      lappend shapes [list obstruction [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set footprints $name [lsort $shapes]
  }
  return [dict get $footprints $name]
}

# Each net's pins, with the master, place and orientation of every cell on it
proc net_connections {net} {
  set connections {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend connections [list [$inst getName] [[$iterm getMTerm] getName] [master_key [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend connections [$bterm getName]
  }
  return [lsort $connections]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set keys {}
foreach inst [$block getInsts] {
  dict set keys [$inst getName] [master_key [$inst getMaster]]
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed [$net getName] [net_connections $net]
  }
}

# REPAIR
if {[info exists eco_input_hold_margin_ps]} {
  set input_hold_margin_ps $eco_input_hold_margin_ps
}
# The scan inputs' wider margin is a placement-stage allowance for the movement under detailed routing,
# which the routed database no longer has ahead of it. Run 15's ECO, with that margin left on, repaired
# a clock-gate enable at +28.5 ps, and its incremental route of two buffers went over the whole top.
unset -nocomplain scan_input_hold_margin_ps
# A level may repair slew on the extracted parasitics first, since the second global route and detailed
# routing lengthen nets after the global route's repair. Top run 18 left a scan-input wire of 223 um at
# 343.4 ps of slew at SS, which the global routes read back from its 5_grt database put at 422 ps after
# that repair (runs/run19_trials/slew_probe.tcl). repair_design is not used here: in run 19's route-stage
# session it stopped on a net whose global route no longer reached all its pins (RSZ-0074). The repair
# (flow/lib/util.tcl, repair_net_slew) buffers each net that has a load over the margin.
if {[info exists eco_slew_margin_pct]} {
  repair_net_slew $eco_max_slew_ps $eco_slew_margin_pct $eco_slew_buffer $eco_slew_min_span_um {} eco_slew
}
repair_hold_paths $eco_hold_margin_ps
# Setup is repaired by Vt swaps, sizing and pin swaps only. The moves that add or remove buffers need
# global routes that reach every pin, and those restored from the guides did not at the top (RSZ-0074).
repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap,sizeup,swap

# LEGALIZATION
# Every cell that the repair left alone is locked, so only new and resized cells move
set locked {}
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $keys $name] && [dict get $keys $name] eq [master_key [$inst getMaster]]} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: $changed new or resized cells"
puts "eco: $swapped cells swapped in place, their routes kept"

# GLOBAL ROUTE
# A net is routed again when its pins changed or a cell on it was resized or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_connections $net]} {
    lappend rerouted $net
  }
}
# A repair that changed nothing leaves the routed database as it is, with no detailed routing: at the
# top a routing pass over the block takes about 19 minutes.
if {$changed == 0 && [llength $rerouted] == 0 && $swapped == 0} {
  puts "eco: no cell changed, the routed database is passed on"
  write_stage 5_eco
  extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
  write_spef $out_dir/5_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_eco.spef
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_stage 5_eco
  puts "eco: [expr {[clock seconds] - $stage_start}] s"
  exit
}

# SWAPS IN PLACE
# The incremental global router takes a repaired cell's nets off their detailed routes, which left 13 nets of
# top run 12 open. Swaps alone are therefore made again on the routed database in a session of its own.
if {$changed == 0 && [llength $rerouted] == 0} {
  set swap_file $out_dir/5_eco_swaps.txt
  set channel [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $channel [list $name [[$inst getMaster] getName]]
    }
  }
  close $channel
  set ::env(ECO_SWAPS) $swap_file
  set ::env(ECO_ROUND) 0
  exec openroad -no_init -no_splash -threads $route_threads -exit flow/stages/eco_route.tcl >@ stdout 2>@ stderr
  puts "eco: [expr {[clock seconds] - $stage_start}] s"
  exit
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to route again"
# The incremental router can leave a few GCells over at a block's edge, where their capacity is 0
# (GRT-0116 in a trial of top run 11). Detailed routing may route them, and any marker that it
# leaves goes to sign-off, but more than 20 such GCells stop the stage.
set congestion_report $out_dir/reports/5_eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow_cells 0
if {[file exists $congestion_report]} {
  set overflow_cells [regexp -all {<item>|violation type} [exec cat $congestion_report]]
}
puts "eco: $overflow_cells GCells over capacity after the incremental global route"
if {$overflow_cells > 20} {
  error "eco: $overflow_cells GCells over capacity, see $congestion_report"
}

write_stage 5_eco_global

# DETAILED ROUTE IN THE ROUTE STAGE'S SESSION
# The router takes the repair's changes into the block that it holds. A stop here (DRT-1231 or any
# other) falls back to the rounds below, which start from the database just written.
if {$eco_in_session} {
  set passes [expr {[info exists route_passes] ? $route_passes : 64}]
  set command [list detailed_route -output_drc $out_dir/reports/5_eco_drc.rpt -droute_end_iter $passes -verbose 1]
  if {![catch {tee -variable route_log $command} message]} {
    puts "eco: routed in the route stage's session"
    puts "eco: [drt::detailed_route_num_drvs] router markers left"
    check_antennas
    write_stage 5_eco
    # Extraction comes after the database is written, because it drops the router's patches
    extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
    write_spef $out_dir/5_eco.spef
    foreach corner {SS FF} {
      read_spef -corner $corner $out_dir/5_eco.spef
    }
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    report_stage 5_eco
    puts "eco: [expr {[clock seconds] - $stage_start}] s"
    exit
  }
  puts "eco: detailed routing in the route stage's session stopped ($message); routing in sessions of their own"
}

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch. The next round
# destroys that net's wires too, and once eco_access_rounds such rounds have stopped as well, the
# last round destroys every signal wire and routes the whole block on its guides. Each round has a
# session of its own, because a session that had stopped on DRT-1231 routed far worse when started
# again.
file delete -force $out_dir/5_eco_access.txt
for {set round 1} {1} {incr round} {
  set ::env(ECO_ROUND) $round
  set command [list openroad -no_init -no_splash -threads $route_threads -exit flow/stages/eco_route.tcl]
  if {![catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    break
  }
  lassign [dict get $options -errorcode] kind process status
  if {$kind ne "CHILDSTATUS" || $status != 2 || $round > $eco_access_rounds + 1} {
    error "eco: detailed routing failed in round $round ($message)"
  }
}
puts "eco: [expr {[clock seconds] - $stage_start}] s"
