source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count $route_threads
set stage_start [clock seconds]

load_stage 5_route {SS FF}
set block [ord::get_db_block]
rename_for_netlist

# PARASITICS
# On a routed database the repair times every other net on the extracted parasitics and a net that
# it changes on its global route, which the incremental router keeps up to date
global_route -start_incremental
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_route.spef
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
