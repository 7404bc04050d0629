source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
set block_name $::env(BLOCK)
source $::env(SETTINGS)
set out_dir build/$block_name
set failures {}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

# TARGETS
# The specification's utilization, layers, pin sides and chain count for each level
set targets [dict create \
  fpr_slice {utilization 52.0 signal_top M6 supply_layers {M7} chains 4 \
             pin_sides {* top} table_orientations {MY R0} halo_um 1.0} \
  fpr_top   {utilization {} signal_top M7 supply_layers {M8 M9} chains 8 \
             pin_sides {ing* left egr* right * bottom} table_orientations {} halo_um 1.0}]
set target [dict get $targets $block_name]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {layer} {
  return [lsearch $::layer_order $layer]
}

# SETTINGS
check {[layer_index [lindex $signal_layers end]] <= [layer_index [dict get $target signal_top]]} \
  "signal layers $signal_layers end at or below [dict get $target signal_top]"
check {[layer_index [lindex $clock_layers end]] <= [layer_index [dict get $target signal_top]]} \
  "clock layers $clock_layers end at or below [dict get $target signal_top]"
check {[lindex $supply_pin_layer end] in [dict get $target supply_layers]} \
  "supply pins on $supply_pin_layer, one of [dict get $target supply_layers]"
check {$macro_halo_um >= [dict get $target halo_um]} "macro keep-out of $macro_halo_um um"
if {[llength [dict get $target table_orientations]]} {
  check {$table_pair_orientations eq [dict get $target table_orientations]} \
    "table pairs set as $table_pair_orientations"
}

# UTILIZATION
# A level whose outline is derived from a routed area holds that area at the target over its core;
# otherwise the floorplan is sized on the scanned netlist with its taps, as the floorplan stage reports it
set floorplan_report [read [open $out_dir/reports/2_floorplan.txt]]
regexp {utilization_pct\s+([\d.]+)} $floorplan_report -> sized
regexp {core_area_um2\s+([\d.]+)} $floorplan_report -> floorplan_core
if {[dict get $target utilization] ne "" && [info exists routed_area_um2]} {
  set derived [expr {100.0 * $routed_area_um2 / $floorplan_core}]
  check {$derived <= [dict get $target utilization] && $derived >= [dict get $target utilization] - 1.0} \
    [format "routed area %.0f um2 over the floorplan's core %.1f um2: %.2f%% against %.0f%%" \
      $routed_area_um2 $floorplan_core $derived [dict get $target utilization]]
  puts [format "info  utilization at floorplan %.2f%%" $sized]
} elseif {[dict get $target utilization] ne ""} {
  check {abs($sized - [dict get $target utilization]) <= 1.0} \
    [format "utilization at floorplan %.2f%% against %.0f%%" $sized [dict get $target utilization]]
}
read_db $out_dir/3_place.odb
lassign [cell_areas] cells macros_area
puts [format "info  placed utilization %.2f%%, core %.2f x %.2f um" \
  [expr {100.0 * ($cells + $macros_area) / [core_area_um2]}] \
  [micron [[[ord::get_db_block] getCoreArea] dx]] [micron [[[ord::get_db_block] getCoreArea] dy]]]

# MACROS
set block [ord::get_db_block]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set halo [dbu $macro_halo_um]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set cell [$inst getBBox]
  foreach macro $blocks {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell inside a macro keep-out ($intruders found)"
if {[llength [dict get $target table_orientations]]} {
  set table [instances_of_master $table_master]
  set facing 0
  foreach west $table {
    if {[$west getOrient] ne "MY"} continue
    foreach east $table {
      set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      if {[$east getOrient] eq "R0" && $gap > 0 && $gap <= [dbu [expr {2 * $table_pair_gap_um}]]} {
        incr facing
      }
    }
  }
  check {2 * $facing == [llength $table]} "[llength $table] table macros in $facing facing pairs"
}

if {$block_name eq "fpr_top"} {
  set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set wrong {}
  foreach slice [instances_of_master $slice_master] {
    set box [$slice getBBox]
    set quadrant [expr {([$box yMin] >= $centre_y ? 2 : 0) + ([$box xMin] >= $centre_x ? 1 : 0)}]
    if {[$slice getOrient] ne [lindex {R0 MY MX R180} $quadrant]} {
      lappend wrong [$slice getName]/[$slice getOrient]
    }
  }
  set west_edges {}
  set east_edges {}
  foreach slice [instances_of_master $slice_master] {
    if {[[$slice getBBox] xMin] < $centre_x} {
      lappend west_edges [[$slice getBBox] xMax]
    } else {
      lappend east_edges [[$slice getBBox] xMin]
    }
  }
  set channel [micron [expr {[tcl::mathfunc::max {*}$east_edges] - [tcl::mathfunc::min {*}$west_edges]}]]
  check {$channel <= 12.0} [format "channel between west and east slices %.3f um, at most 12" $channel]
  check {[llength $wrong] == 0 && $slice_orientations eq {R0 MY MX R180}} \
    "slices R0, MY, MX and R180 from south-west to north-east ($wrong)"
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni [dict get $target supply_layers]} {
          lappend wrong_layer $name/$layer
        }
        continue
      }
      if {[layer_index $layer] > [layer_index [dict get $target signal_top]]} {
        lappend wrong_layer $name/$layer
      }
      set side [expr {[$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : \
        [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
      foreach {pattern wanted} [dict get $target pin_sides] {
        if {[string match $pattern $name]} break
      }
      if {$side ne $wanted} {
        lappend misplaced $name/$side
      }
    }
  }
}
check {[llength $misplaced] == 0} "ports on their edges ([llength $misplaced] off: [lrange $misplaced 0 4])"
check {[llength $wrong_layer] == 0} "pin layers ([llength $wrong_layer] wrong: [lrange $wrong_layer 0 4])"
if {$block_name eq "fpr_slice"} {
  set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set corner_distance [micron [expr {[$die xMax] - [$clock_box xMax] + [$die yMax] - [$clock_box yMax]}]]
  check {$corner_distance <= 5.0} [format "clock pin %.2f um from the inner corner" $corner_distance]
  set east_half [expr {([$die xMin] + [$die xMax]) / 2}]
  set western [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] ni {POWER GROUND} && \
    [[$bterm getBBox] xMin] < $east_half ? [$bterm getName] : [continue]}}]
  check {[llength $western] == 0} "ports clustered in the eastern half of the spine edge"
}

if {$block_name eq "fpr_top"} {
  set far {}
  foreach name $clock_pins {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > [dbu [expr {$channel_width_um / 2}]]} {
      lappend far $name
    }
  }
  check {[llength $far] == 0} "clocks and resets in the centre channel ($far)"
}

# SCAN CHAINS
read_kit_liberty {SS}
read_constraints
set domain [register_clocks]
set chained [dict create]
set chain_count 0
set synchronizers 0
foreach index [concat {*}[dict values $scan_chains]] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set ends_on_port 0
  set waiting NULL
  set broken_synchronizers 0
  while {$net ne "NULL"} {
    set next NULL
    foreach sink [sink_pins $net] {
      if {[string match *dbITerm $sink] && [[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      } elseif {[string match *dbBTerm $sink] && [$sink getName] eq "scan_out\[$index\]"} {
        set ends_on_port 1
      }
    }
    if {$waiting ne "NULL" && ($next eq "NULL" || $next ni [flop_loads [[$waiting findITerm QN] getNet]])} {
      incr broken_synchronizers
    }
    if {$next eq "NULL" || [dict exists $chained [$next getName]]} break
    dict set chained [$next getName] $index
    set waiting NULL
    if {[synchronizer_second_stage $next $domain $asynchronous_inputs] ne "NULL"} {
      set waiting $next
      incr synchronizers
    }
    lappend clocks [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  check {$broken_synchronizers == 0} "chain $index: every synchronizer's first stage followed by its second"
  check {$length > 0 && [llength [lsort -unique $clocks]] == 1 && $ends_on_port} \
    "chain $index: $length flops, clocks [lsort -unique $clocks], ends on scan_out\[$index\]: $ends_on_port"
  incr chain_count
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
puts "info  $synchronizers synchronizer first stages on the chains"
check {$chain_count == [dict get $target chains]} "$chain_count chains against [dict get $target chains]"
check {$unchained == 0} "every scan flop on a chain ($unchained left out)"

# PENDING ROW
# With PENDING set, the row under PENDING_KEY is replaced by this run's misses, or removed when none,
# through one rename so that another check writing the list at the same time loses nothing.
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
  set pending_key $::env(PENDING_KEY)
  set lines {}
  if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
      if {[lindex [split $line " "] 0] ne $pending_key} {
        lappend lines $line
      }
    }
    close $handle
  }
  if {[llength $failures]} {
    lappend lines [format "%-24s %s" $pending_key "[llength $failures] floorplan and scan rules missed on $block_name's placed database: [join $failures {; }]"]
  }
  set handle [open $pending_file.tmp w]
  puts $handle [join $lines "\n"]
  close $handle
  file rename -force $pending_file.tmp $pending_file
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: passed"
