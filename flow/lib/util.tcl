proc read_kit_lefs {} {
  global vt_list macros hardened_blocks
  foreach lef [kit_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach module $hardened_blocks {
    read_lef build/$module/views/$module.lef
  }
}

proc read_kit_liberty {corners} {
  global vt_list macros hardened_blocks
  # The kit's Liberty has timing groups on output ports, which the timer ignores
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [kit_liberty $corner $vt_list] {
      read_liberty -corner $corner $library
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_liberty $macro]
    }
    foreach module $hardened_blocks {
      read_liberty -corner $corner build/$module/views/${module}_$corner.lib
    }
  }
}

# Database of the previous stage, with views, constraints and the wire model
proc load_stage {stage corners} {
  global out_dir
  read_db $out_dir/$stage.odb
  set ::clock_tree_built [expr {$stage in {4_cts 5_route 5_eco_global 5_eco 6_final}}]
  read_kit_liberty $corners
  read_constraints
  apply_routing_settings
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  # A level may bound fanout for the repair. This is the flow's own design rule; the SDC that
  # sign-off reads has none.
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}

proc apply_routing_settings {} {
  global signal_layers clock_layers dont_use_cells
  source [kit_dir]/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use_cells
}

proc write_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb.tmp
  file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
}

# A net that shares its name with a cell, as the added clock buffers' nets do, stops Yosys from
# reading the netlist and the SPEF reader from finding the net's nodes, so it is renamed. So does a
# name that starts with a digit, as the delay chains' names after a numbered clock gate do, which
# gets a prefix. Extraction and the ECO use the same names, so the ECO can read the routed SPEF.
proc rename_for_netlist {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^[0-9]} [$object getName]]} {
      $object rename "gate_[$object getName]"
    }
  }
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_instance_names $found]
}

proc compare_instance_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc master_area_um2 {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Standard cells (taps included, fill and decap excluded) and macros, in um2
proc cell_areas {} {
  set cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + [master_area_um2 $master]}]
    } elseif {$type ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]} {
      set cells [expr {$cells + [master_area_um2 $master]}]
    }
  }
  return [list $cells $blocks]
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[micron [$core dx]] * [micron [$core dy]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Slack (the timer works in seconds), utilization and cell counts of a stage
proc report_stage {stage} {
  global out_dir
  lassign [cell_areas] cells blocks
  set utilization [expr {100.0 * ($cells + $blocks) / [core_area_um2]}]
  set report [open $out_dir/reports/$stage.txt w]
  puts $report [format "instances        %d" [llength [[ord::get_db_block] getInsts]]]
  puts $report [format "cell_area_um2    %.1f" $cells]
  puts $report [format "macro_area_um2   %.1f" $blocks]
  puts $report [format "core_area_um2    %.1f" [core_area_um2]]
  puts $report [format "utilization_pct  %.2f" $utilization]
  puts $report [format "setup_wns_ps     %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $report [format "setup_tns_ps     %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/reports/${stage}_paths.txt
  puts [exec cat $out_dir/reports/$stage.txt]
}

# Hold repair of the functional paths at the level's margin, then of every path with the test controls
# free, so that the shift paths through SI get their repair too, at the shift margin where a level sets
# one. A level may free delay cells for it, which give more delay for their area than buffers.
proc repair_hold_paths {margin_ps} {
  global test_controls hold_buffer_percent
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  set shift_margin_ps [expr {[info exists ::shift_hold_margin_ps] ? $::shift_hold_margin_ps : $margin_ps}]
  if {$shift_margin_ps < $margin_ps} {
    # The scan input's hold check stands at any scan_en, so the SI pins are left out of this pass only
    set scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_inputs [sta::find_pin [$inst getName]/SI]
      }
    }
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $hold_buffer_percent
    unset_path_exceptions -hold -to $scan_inputs
  }
  unset_case_analysis [get_ports $test_controls]
  repair_timing -hold -hold_margin $shift_margin_ps -max_buffer_percent $hold_buffer_percent

  # SCAN HOPS
  # A level may hold the scan inputs to a wider margin than the other endpoints. A scan hop from one
  # gated clock group into another has no logic to absorb the groups' movement under detailed routing:
  # top run 14 read two of them at -3.6 ps after detailed routing with 15 ps at global route, and its ECO
  # did not route the two hold buffers that they then took.
  # The SI pins are told apart by their library pin's name. The timer escapes the brackets in instance
  # names and the database does not, so the first version of this pass, which compared full names,
  # left 11,826 of top run 15's 11,840 scan inputs out with the other endpoints.
  if {[info exists ::scan_input_hold_margin_ps] && $::scan_input_hold_margin_ps > $shift_margin_ps} {
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    set others [all_outputs]
    set timed 0
    set leaf_hops 0
    foreach pin [all_registers -data_pins] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        incr timed
        # A level may keep the hops that launch on the capturing flop's own clock leaf net at the
        # shift margin: their clocks share every wire but the last, and top run 17's moved by
        # 10.3 ps at most from the tree stage to the routed top, against 16.3 ps below different gates
        if {[info exists ::scan_leaf_hops_at_shift_margin] && $::scan_leaf_hops_at_shift_margin &&
            [scan_hop_on_one_leaf [sta::sta_to_db_pin $pin]]} {
          incr leaf_hops
          lappend others $pin
        }
      } else {
        lappend others $pin
      }
    }
    # Clock-gate enables and macro inputs are hold endpoints too: run 15's ECO repaired a clock gate's
    # enable that held 28.5 ps, since this pass had left it timed at the scan inputs' margin
    set gated_masters [concat $::macros [expr {[info exists ::hardened_blocks] ? $::hardened_blocks : {}}]]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || $master in $gated_masters} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ![$iterm isClocked]} {
            lappend others [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
    }
    if {$timed != $scan_flops} {
      error "scan hops: $timed scan inputs kept for the repair, against $scan_flops scan flops"
    }
    puts "scan hops: $timed scan inputs, [expr {$timed - $leaf_hops}] held to $::scan_input_hold_margin_ps ps, $leaf_hops on one clock leaf at $shift_margin_ps ps"
    set_false_path -hold -to $others
    repair_timing -hold -hold_margin $::scan_input_hold_margin_ps -max_buffer_percent $hold_buffer_percent
    unset_path_exceptions -hold -to $others
  }

  # INPUT PORTS
  # A level may hold the paths from its input ports to a wider margin. Sign-off counts their budgets
  # from each corner's own mean clock arrival and read them 9 ps worse than this multi-corner session
  # on top run 10's routed database, where detailed routing had already taken 21 ps from them.
  if {[info exists ::input_hold_margin_ps]} {
    set launchers [all_registers]
    foreach master [concat $::macros [expr {[info exists ::hardened_blocks] ? $::hardened_blocks : {}}]] {
      set launchers [concat $launchers [get_cells -quiet -filter "ref_name == $master" *]]
    }
    set_false_path -hold -from $launchers
    repair_timing -hold -hold_margin $::input_hold_margin_ps -max_buffer_percent $hold_buffer_percent
    unset_path_exceptions -hold -from $launchers
  }
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
  set_case_analysis 0 [get_ports $test_controls]
}

# Whether a scan input's launching flop, through repeaters and hold cells, hangs on the same clock
# net as the flop that it feeds
proc scan_hop_on_one_leaf {si} {
  set source [source_iterm $si]
  if {$source eq "NULL" || ![string match *dbITerm $source]} {
    return 0
  }
  set launch_clock [[$source getInst] findITerm CLK]
  if {$launch_clock eq "NULL"} {
    return 0
  }
  return [expr {[$launch_clock getNet] eq [[[$si getInst] findITerm CLK] getNet]}]
}

# A buffer at each input port other than a clock whose net reaches more than register data pins and
# buffers. Ports that drive only registers keep those registers at their pins. Run 11 left the resets
# out with the clocks, and sign-off found them unbuffered.
proc buffer_logic_inputs {buffer} {
  lassign $buffer master input output
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$cell isBlock] || !([regexp {^(BUF|HB)} [$cell getName]] ||
          ([regexp {^(DFF|SDF)} [$cell getName]] && $pin eq "D"))} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set name "input[incr count]_[$bterm getName]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ _ ] _} $name]]
    set loads [odb::dbNet_create $block [string map {[ _ ] _} "${name}_net"]]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads
    }
    [$inst findITerm $input] connect $net
    [$inst findITerm $output] connect $loads
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  puts "input buffers: $count ports"
}

# SLEW REPAIR
# Each net (of only_nets, or of the whole block) that spans min_span_um or more from its driver and has a
# load whose slew is over limit_ps less margin_pct gets one buffer of buffer_cell ahead of those loads,
# halfway along an L-shaped path from its driver to their centre, on the leg that keeps the buffer off
# the hardened blocks where one does. Legalization afterwards takes it to a free site. Clock nets, nets
# on ports and special nets are left alone. The buffers and their nets are named prefix_N and prefix_net_N.
proc repair_net_slew {limit_ps margin_pct buffer_cell min_span_um {only_nets {}} {prefix slew}} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
  }
  set bound [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
  set repairs {}
  foreach net [expr {[llength $only_nets] > 0 ? $only_nets : [$block getNets]}] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set span 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
    }
    if {[micron $span] < $min_span_um} {
      continue
    }
    set over {}
    foreach iterm $loads {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $bound} {
        lappend over $iterm
      }
    }
    if {[llength $over] > 0} {
      lappend repairs [list $net $driver $over]
    }
  }
  set index 0
  foreach repair $repairs {
    lassign $repair net driver over
    lassign [$driver getAvgXY] ok x0 y0
    set x0 [micron $x0]
    set y0 [micron $y0]
    set xs 0.0
    set ys 0.0
    set names {}
    foreach iterm $over {
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + [micron $x]}]
      set ys [expr {$ys + [micron $y]}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x1 [expr {$xs / [llength $over]}]
    set y1 [expr {$ys / [llength $over]}]
    set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
    # Vertical leg first, then horizontal first; the first point off every block is taken
    set points {}
    foreach order {vertical horizontal} {
      if {$order eq "vertical"} {
        set leg [expr {abs($y1 - $y0)}]
        if {$half <= $leg} {
          lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]]
        } else {
          lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($half - $leg)}] $y1]
        }
      } else {
        set leg [expr {abs($x1 - $x0)}]
        if {$half <= $leg} {
          lappend points [list [expr {$x0 + ($x1 > $x0 ? $half : -$half)}] $y0]
        } else {
          lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($half - $leg)}]]
        }
      }
    }
    set location [lindex $points 0]
    foreach point $points {
      set inside 0
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {[lindex $point 0] > $bx0 && [lindex $point 0] < $bx1 && [lindex $point 1] > $by0 && [lindex $point 1] < $by1} {
          set inside 1
        }
      }
      if {!$inside} {
        set location $point
        break
      }
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [get_pins $names] -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    puts [format "$prefix: slew repair on %s, %d loads, buffer at (%.2f, %.2f) um" [$net getName] [llength $over] \
      {*}$location]
    incr index
  }
  puts "$prefix: $index nets repaired for slew over [format %.0f $bound] ps"
}
