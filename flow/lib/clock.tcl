# Latest arrival at a pin in ps at the slow corner, or an empty string when it has none
proc arrival_ps {pin} {
  sta::redirect_string_begin
  set failed [catch {
    if {[sta::multi_scene]} {
      report_arrival -scene SS $pin
    } else {
      report_arrival $pin
    }
  } message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $report -> latest]} {
    return ""
  }
  return $latest
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_input {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk CLK}}]
}

# Clock pins of the macros, taken off their nets so that the tree builder leaves them out
proc detach_macro_clocks {masters} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of_master $master] {
      foreach iterm [$inst getITerms] {
        if {[is_clock_input $iterm] && [$iterm getNet] ne "NULL"} {
          lappend detached [list $iterm [$iterm getNet]]
          $iterm disconnect
        }
      }
    }
  }
  return $detached
}

# Nets of the built tree below a net, through the tree's buffers
proc tree_nets {root_net} {
  set found [list $root_net]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst getMaster] findMTerm Y]
      set next [[$inst getITerm $output] getNet]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_pin $iterm]
    }
  }
  return ""
}

proc mean_register_arrival_ps {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [arrival_ps [iterm_pin [$inst findITerm CLK]]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc place_new_buffer {name master x_um y_um} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x_um] [dbu $y_um]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Macro clock pins go back on the built tree through a trunk buffer and one leaf buffer for each
# group of pins that lie within group_um of each other, from the tree net whose arrival puts them
# lead_ps ahead of the registers' mean
proc attach_macro_clocks {detached lead_ps group_um trunk_master leaf_master} {
  set root_net [lindex $detached 0 1]
  foreach item $detached {
    if {[lindex $item 1] ne $root_net} {
      error "macro clock pins came from more than one net"
    }
  }

  # PIN GROUPS
  set pins {}
  foreach item $detached {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list [micron $x] [micron $y] $iterm]
  }
  set groups {}
  foreach pin [lsort -real -index 0 $pins] {
    if {[llength $groups] > 0 && [lindex $pin 0] - [lindex $groups end 0 0] <= $group_um} {
      lset groups end [concat [lindex $groups end] [list $pin]]
    } else {
      lappend groups [list $pin]
    }
  }

  # TRUNK AND LEAVES
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    set x_sum [expr {$x_sum + [lindex $pin 0]}]
    set y_sum [expr {$y_sum + [lindex $pin 1]}]
  }
  set trunk_x [expr {$x_sum / [llength $pins]}]
  set trunk_y [expr {$y_sum / [llength $pins]}]
  set trunk [place_new_buffer macro_clock_trunk $trunk_master $trunk_x $trunk_y]
  set trunk_net [new_clock_net macro_clock_trunk]
  connect_pin $trunk Y $trunk_net
  set index 0
  foreach group $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $group {
      set x_sum [expr {$x_sum + [lindex $pin 0]}]
      set y_sum [expr {$y_sum + [lindex $pin 1]}]
    }
    set leaf [place_new_buffer macro_clock_leaf_$index $leaf_master \
      [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    connect_pin $leaf A $trunk_net
    set leaf_net [new_clock_net macro_clock_leaf_$index]
    connect_pin $leaf Y $leaf_net
    foreach pin $group {
      [lindex $pin 2] connect $leaf_net
    }
    incr index
  }

  # TAP
  # The first pick assumes 60 ps through trunk and leaves, later picks use what was measured
  set target [expr {[mean_register_arrival_ps] - $lead_ps}]
  # A net that clocks a hardened block is no tap: its chain is trimmed afterwards, which would move the
  # macros with it, and the trunk's load would slow the edge that the block's view assumes. Tree trial T19a
  # tapped u_slice2's pin driver and left the slice's clock pin at 87.8 ps of slew at SS.
  set candidates {}
  foreach net [tree_nets $root_net] {
    set pin [net_driver_pin $net]
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {$pin ne "" && !$block_load} {
      lappend candidates [list [arrival_ps $pin] $net]
    }
  }
  set trunk_input [$trunk findITerm A]
  set added 60.0
  set tried {}
  set kept {}
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate arrival net
      if {$arrival eq "" || $net in $tried} {
        continue
      }
      set error [expr {abs($arrival + $added - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $arrival $net]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best error tap_arrival tap_net
    lappend tried $tap_net
    if {[$trunk_input getNet] ne "NULL"} {
      $trunk_input disconnect
    }
    $trunk_input connect $tap_net
    estimate_parasitics -placement
    set measured [macro_clock_arrival_ps $detached]
    puts [format "macro clock: tap %s at %.1f ps, macros at %.1f ps, target %.1f ps" \
      [$tap_net getName] $tap_arrival $measured $target]
    if {$kept eq "" || abs($measured - $target) < abs([lindex $kept 0] - $target)} {
      set kept [list $measured $tap_net]
    }
    if {abs($measured - $target) <= 15.0} {
      break
    }
    set added [expr {$measured - $tap_arrival}]
  }
  if {[$trunk_input getNet] ne [lindex $kept 1]} {
    $trunk_input disconnect
    $trunk_input connect [lindex $kept 1]
    estimate_parasitics -placement
  }
  return [list $target [lindex $kept 0]]
}

proc macro_clock_arrival_ps {detached} {
  set total 0.0
  foreach item $detached {
    set total [expr {$total + [arrival_ps [iterm_pin [lindex $item 0]]]}]
  }
  return [expr {$total / [llength $detached]}]
}

# Port that clocks a pin, through buffers and clock gates
proc clock_source_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# Registers below each gate of one clock, by gate, with their mean arrival in ps
proc gated_groups {clock} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] ||
        [clock_source_port [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set total 0.0
    set count 0
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set arrival [arrival_ps [iterm_pin $iterm]]
          if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
          }
        }
      }
    }
    if {$count > 0} {
      lappend groups [list $inst [expr {$total / $count}] $count]
    }
  }
  return $groups
}

# The tree builder balances the branches below clock gates only coarsely. Each gate whose registers
# arrive more than tolerance_ps ahead of the target gets a chain of delay buffers at its clock input,
# the target being the arrival that share of the gated registers reach.
# A pin's slew in ps at the slow corner, or 0 when it has none
proc slew_ps {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc balance_gated_groups {clock share tolerance_ps delay_master {advance_passes 0} {advance_slew_ps 0}
    {advance_wire_um 0}} {
  set groups [gated_groups $clock]
  set weighted {}
  set total 0
  foreach group $groups {
    lappend weighted [list [lindex $group 1] [lindex $group 2]]
    incr total [lindex $group 2]
  }
  set reached 0
  foreach item [lsort -real -index 0 $weighted] {
    incr reached [lindex $item 1]
    set target [lindex $item 0]
    if {$reached >= $share * $total} {
      break
    }
  }
  puts [format "gated groups: %d gates, %d registers, target %.1f ps" [llength $groups] $total $target]

  # A level may first move late groups' gates one tree buffer up, since no buffer can make them
  # earlier. The tree builder's own delay buffers left top run 10's ingress gates up to 44 ps late.
  set held {}
  for {set pass 0} {$pass < $advance_passes} {incr pass} {
    set advanced 0
    set moves {}
    foreach group $groups {
      lassign $group gate mean count
      if {$mean - $target <= $tolerance_ps || [$gate getName] in $held} {
        continue
      }
      set clock_input [$gate findITerm CLK]
      set driver [net_driver_iterm [$clock_input getNet]]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      if {$upstream eq "NULL" || [llength [$upstream getBTerms]] > 0} {
        continue
      }
      lappend moves [list $clock_input [$clock_input getNet]]
      $clock_input disconnect
      $clock_input connect $upstream
      incr advanced
    }
    if {$advanced == 0} {
      break
    }
    estimate_parasitics -placement
    # A level may bound the clock slew that an advance leaves at the gate's clock pin: a move that
    # ends over the bound is undone, and that gate stays where it is
    set undone 0
    if {$advance_slew_ps > 0} {
      foreach move $moves {
        lassign $move clock_input old_net
        if {[slew_ps [iterm_pin $clock_input]] > $advance_slew_ps} {
          $clock_input disconnect
          $clock_input connect $old_net
          lappend held [[$clock_input getInst] getName]
          incr undone
        }
      }
      if {$undone > 0} {
        estimate_parasitics -placement
      }
    }
    set groups [gated_groups $clock]
    puts [format "gated groups: %d late gates moved up the tree, %d moves undone over %.0f ps of clock slew" \
      [expr {$advanced - $undone}] $undone $advance_slew_ps]
  }
  # A level may repair the long clock wires that the advances left, to the tree's long-leaf bound
  if {$advance_wire_um > 0 && $advance_passes > 0} {
    repair_clock_nets -max_wire_length $advance_wire_um
    estimate_parasitics -placement
    set groups [gated_groups $clock]
  }
  set worst 0.0
  foreach group $groups {
    set worst [expr {max($worst, [slew_ps [iterm_pin [[lindex $group 0] findITerm CLK]]])}]
  }
  puts [format "gated groups: worst gate clock slew %.1f ps after the advances" $worst]

  # A first chain from an assumed stage delay, then a second pass with the delay measured
  set step 18.0
  set added 0
  foreach pass {0 1} {
    foreach group $groups {
      lassign $group gate mean count
      set late [expr {$target - $mean}]
      if {$late <= $tolerance_ps} {
        continue
      }
      set stages [expr {int(round($late / $step))}]
      set clock_input [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "gate_[string trim [$gate getName] _]_delay_${pass}_$stage"
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [$clock_input getNet]
        [$buffer findITerm A] connect $net
        set output [new_clock_net $name]
        [$buffer findITerm Y] connect $output
        $clock_input disconnect
        $clock_input connect $output
        incr added
      }
    }
    estimate_parasitics -placement
    if {$pass == 0} {
      set before $groups
      set groups [gated_groups $clock]
      set moved 0.0
      set chained 0
      foreach old $before new $groups {
        set late [expr {$target - [lindex $old 1]}]
        if {$late > $tolerance_ps} {
          set moved [expr {$moved + [lindex $new 1] - [lindex $old 1]}]
          incr chained [expr {int(round($late / $step))}]
        }
      }
      if {$chained > 0} {
        set step [expr {max(5.0, $moved / $chained)}]
      }
    }
  }
  set final [gated_groups $clock]
  set means [lmap group $final {lindex $group 1}]
  puts [format "gated groups: %d delay buffers, group means %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Mean of the clock tree's shortest and longest path inside a hardened block, from its view
proc block_insertion_ps {insertion_file} {
  set channel [open $insertion_file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value]} {
    error "$insertion_file holds no insertion delay"
  }
  return $value
}

# Each hardened block's clock pin gets a chain of delay buffers, so that its registers arrive with
# the top's mean by the registers' insertion delay written with its views. One stage goes in first to measure the stage delay,
# and a last pass trims what the second left. With a driver master, one such buffer drives the pin and the
# delay stages go in ahead of it, because the view's insertion delay holds for a sharp edge at the pin.
proc balance_block_clocks {clock insertion_ps tolerance_ps delay_master {offset_ps 0.0} {driver_master ""}} {
  set target [expr {[mean_register_arrival_ps] + $offset_ps}]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $clock] ne "NULL" &&
        [[$inst findITerm $clock] getNet] ne "NULL"} {
      set arrival [arrival_ps [iterm_pin [$inst findITerm $clock]]]
      puts [format "block clock: %s pin at %.1f ps, registers at %.1f ps, target %.1f ps" \
        [$inst getName] $arrival [expr {$arrival + $insertion_ps}] $target]
      lappend blocks [list $inst $arrival]
    }
  }

  # Pin drivers
  set chain_inputs {}
  foreach item $blocks {
    set inst [lindex $item 0]
    set clock_input [$inst findITerm $clock]
    if {$driver_master eq ""} {
      dict set chain_inputs [$inst getName] $clock_input
      continue
    }
    lassign [$clock_input getAvgXY] ok x y
    set name "[$inst getName]_clock_driver"
    # A level may have put the driver in already, with the tree
    set driver [[ord::get_db_block] findInst $name]
    if {$driver ne "NULL"} {
      dict set chain_inputs [$inst getName] [$driver findITerm A]
      continue
    }
    set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $driver_master] $name]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [$clock_input getNet]
    set output [new_clock_net $name]
    [$driver findITerm Y] connect $output
    $clock_input disconnect
    $clock_input connect $output
    dict set chain_inputs [$inst getName] [$driver findITerm A]
  }
  if {$driver_master ne ""} {
    estimate_parasitics -placement
    set blocks [lmap item $blocks {
      set inst [lindex $item 0]
      list $inst [arrival_ps [iterm_pin [$inst findITerm $clock]]]
    }]
  }

  # Delay stages
  set added 0
  set step 15.0
  foreach pass {0 1 2} {
    set stages 0
    foreach item $blocks {
      set inst [lindex $item 0]
      set arrival [arrival_ps [iterm_pin [$inst findITerm $clock]]]
      set late [expr {$target - $arrival - $insertion_ps}]
      if {$late <= $tolerance_ps} {
        continue
      }
      set count [expr {$pass == 0 ? 1 : int(round($late / $step))}]
      set chain_input [dict get $chain_inputs [$inst getName]]
      lassign [[$inst findITerm $clock] getAvgXY] ok x y
      for {set stage 0} {$stage < $count} {incr stage} {
        set name "[$inst getName]_clock_delay_${pass}_$stage"
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$chain_input getNet]
        set output [new_clock_net $name]
        [$buffer findITerm Y] connect $output
        $chain_input disconnect
        $chain_input connect $output
        incr added
      }
      incr stages $count
    }
    estimate_parasitics -placement
    set moved 0.0
    set updated {}
    foreach item $blocks {
      lassign $item inst start
      set arrival [arrival_ps [iterm_pin [$inst findITerm $clock]]]
      set moved [expr {$moved + $arrival - $start}]
      lappend updated [list $inst $arrival]
    }
    set blocks $updated
    if {$stages > 0} {
      set step [expr {max(5.0, $moved / $stages)}]
    }
  }
  foreach item $blocks {
    set inst [lindex $item 0]
    puts [format "block clock: %s pin now at %.1f ps" [$inst getName] [arrival_ps [iterm_pin [$inst findITerm $clock]]]]
  }
  return $added
}

# The chains of balance_block_clocks are judged on the legalized placement and trimmed there. Run 15's BUFx2
# stages gave 19 to 23 ps each at SS, so the rounding of whole stages left the slices' registers 11.8 ps
# apart at the pass's own estimate, and legalization spread each chain's stacked buffers by 2 to 4 um and
# added 1.2 to 13.2 ps more (u_slice0 +11.3 ps against the top's mean at the tree stage's end, +20.2 ps
# routed). A block more than tolerance_ps ahead of its target gets one of its fast stages swapped back to
# delay_master when it is up to half a stage ahead (half_stage_ps), or else one more delay stage; one
# more than tolerance_ps behind gets one of its delay stages swapped to fast_master, a faster stage of the
# same footprint, or, with none left and more than half a stage behind, loses a stage, so that the trim
# moves in steps of a few ps both ways. Each round is measured after legalization, which moves the
# stacked stages by a few ps a round. Top tree trial L4, with the slices' chains fed from the port's net,
# ended u_slice3 23.0 ps behind with every stage swapped, when the trim could only add stages and swap
# them one way (a stage added at 4.3 ps ahead, then no stage left to swap); trial L5, which added a stage
# at any lead and took one out at any lag, cycled u_slice3 between -8.8 and +10.7 ps.
proc block_clock_chain {inst} {
  set stages {}
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string match "[$inst getName]_clock_delay_*" [$candidate getName]]} {
      lappend stages $candidate
    }
  }
  return $stages
}

proc trim_block_clocks {clock insertion_ps offset_ps tolerance_ps delay_master fast_master {rounds 12} {half_stage_ps 8.0}} {
  set block [ord::get_db_block]
  set added 0
  set swapped 0
  set slowed 0
  set removed 0
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $clock] ne "NULL" &&
        [[$inst findITerm $clock] getNet] ne "NULL"} {
      lappend blocks $inst
    }
  }
  if {[llength $blocks] == 0} {
    error "block clock trim: no hardened block with a clock pin $clock"
  }
  for {set round 0} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set target [expr {[clock_mean_arrival_ps $clock] + $offset_ps}]
    set changes 0
    set line [format "block clock trim: round %d, target %.1f ps:" $round $target]
    foreach inst $blocks {
      set arrival [arrival_ps [iterm_pin [$inst findITerm $clock]]]
      set late [expr {$target - $arrival - $insertion_ps}]
      append line [format " %s %+.1f" [$inst getName] [expr {-$late}]]
      if {$round == $rounds || abs($late) <= $tolerance_ps} {
        continue
      }
      set chain [lmap stage [block_clock_chain $inst] {list $stage [[$stage getMaster] getName]}]
      set fast [lsearch -inline -all -exact -index 1 $chain $fast_master]
      if {$late > 0 && $late <= $half_stage_ps} {
        # A fast stage back to the delay master, a step of a few ps; with none, the block is left
        if {[llength $fast] == 0} {
          append line " (left, no $fast_master stage)"
          continue
        }
        replace_cell [[lindex $fast 0 0] getName] $delay_master
        incr slowed
        incr changes
      } elseif {$late > 0} {
        # One more stage at the chain's head, ahead of the pin driver and the other stages
        set driver [$block findInst "[$inst getName]_clock_driver"]
        set chain_input [expr {$driver ne "NULL" ? [$driver findITerm A] : [$inst findITerm $clock]}]
        lassign [[$inst findITerm $clock] getAvgXY] ok x y
        set name "[$inst getName]_clock_delay_trim_$round"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$chain_input getNet]
        set output [new_clock_net $name]
        [$buffer findITerm Y] connect $output
        $chain_input disconnect
        $chain_input connect $output
        incr added
        incr changes
      } else {
        set slow [lsearch -inline -all -exact -index 1 $chain $delay_master]
        if {[llength $slow] > 0} {
          replace_cell [[lindex $slow 0 0] getName] $fast_master
          incr swapped
          incr changes
        } elseif {-$late > $half_stage_ps && [llength $chain] > 0} {
          # No stage left to swap and more than half a stage behind: the chain loses its first stage,
          # whose loads go to its input's net
          set stage [lindex $chain 0 0]
          set input [[$stage findITerm A] getNet]
          set output [[$stage findITerm Y] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $stage} {
              $iterm disconnect
              $iterm connect $input
            }
          }
          append line " (a stage taken out)"
          odb::dbInst_destroy $stage
          odb::dbNet_destroy $output
          incr removed
          incr changes
        } else {
          append line " (left, no $delay_master stage)"
        }
      }
    }
    puts $line
    if {$changes == 0} {
      break
    }
  }
  puts [format "block clock trim: %d stages added, %d swapped to %s, %d swapped back, %d taken out" $added $swapped \
    $fast_master $slowed $removed]
  return [list $added $swapped $slowed $removed]
}

# Registers on port paths: every register that an input port reaches and every register that reaches
# an output port, as sign-off counts them. Run 11 took only the worst path to each output, so
# registers such as the return crossbar's head_dest, 116 ps early at the tree, went unseen.
proc port_registers {clock excluded_ports} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $excluded_ports} {
      lappend inputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set clocks [lmap found [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {get_name $found}]
    if {$clock in $clocks} {
      dict set names [get_full_name $cell] [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "name == CLK"]]
    }
  }
  return [dict values $names]
}

proc clock_mean_arrival_ps {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [arrival_ps $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc early_port_groups {registers mean window_ps} {
  set block [ord::get_db_block]
  set groups {}
  foreach clock_input $registers {
    set arrival [arrival_ps [iterm_pin $clock_input]]
    if {$arrival ne "" && $mean - $arrival > $window_ps} {
      dict lappend groups [[$clock_input getNet] getName] [list $clock_input $arrival]
    }
  }
  return $groups
}

# Registers on port paths whose clock arrives more than window_ps before the mean get delay buffers
# up to target_ps before the mean. The early registers of each leaf net are split into clusters of at
# most cluster_size registers within cluster_span_um (half-perimeter, split_cluster below), and each
# cluster gets a chain of its own, placed at its centre, whose length counts from its own earliest
# register. A chain's last stage so drives only registers beside it: run 20's top hung five registers
# up to 23 um from one chain's last BUFx2, which left them 55 to 59 ps late at the tree stage (80 ps of
# clock slew at SS) and 78.7 ps late at sign-off. A cluster that ends more than window_ps after the mean
# loses its chain's last stage, a round at a time. Windows count from the mean of every register, as the
# port budgets do.
proc balance_port_registers {clock excluded_ports window_ps target_ps delay_master {cluster_size 6} {cluster_span_um 10}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set registers [port_registers $clock $excluded_ports]
  set mean [clock_mean_arrival_ps $clock]
  set step 15.0
  set added 0
  set chains {}
  foreach pass {0 1 2} {
    set groups [early_port_groups $registers $mean $window_ps]
    puts [format "port registers: %d, pass %d, %d early by more than %.0f ps in %d leaf nets" \
      [llength $registers] $pass [llength [concat {*}[dict values $groups]]] $window_ps [dict size $groups]]
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net_name members} $groups {
      set by_inst {}
      foreach member $members {
        dict set by_inst [[lindex $member 0] getInst] $member
      }
      set number 0
      foreach cluster [split_cluster [dict keys $by_inst] $cluster_size $cluster_span_um] {
        set cluster_members [lmap inst $cluster {dict get $by_inst $inst}]
        set earliest [tcl::mathfunc::min {*}[lmap member $cluster_members {lindex $member 1}]]
        set stages [expr {max(1, int(round(($mean - $target_ps - $earliest) / $step)))}]
        set x 0
        set y 0
        foreach inst $cluster {
          lassign [$inst getLocation] ix iy
          incr x $ix
          incr y $iy
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set net [$block findNet $net_name]
        set buffers {}
        for {set stage 0} {$stage < $stages} {incr stage} {
          set name "[string map {[ _ ] _ . _} $net_name]_port_delay_${pass}_${number}_$stage"
          set buffer [odb::dbInst_create $block $master $name]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $net
          set net [new_clock_net $name]
          [$buffer findITerm Y] connect $net
          lappend buffers $buffer
          incr added
        }
        foreach member $cluster_members {
          set clock_input [lindex $member 0]
          $clock_input disconnect
          $clock_input connect $net
        }
        lappend chains $buffers
        incr number
      }
    }
    estimate_parasitics -placement
    set mean [clock_mean_arrival_ps $clock]
  }
  # LATE CHAINS
  # A chain's last stage is taken off only while it drives registers alone, not a later pass's chain
  set removed 0
  foreach round {0 1 2} {
    set trimmed {}
    set changed 0
    foreach buffers $chains {
      if {[llength $buffers] > 0} {
        set last [lindex $buffers end]
        set output_net [[$last findITerm Y] getNet]
        set loads {}
        set registers_only 1
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
              set registers_only 0
            }
          }
        }
        set latest [expr {$mean - 2 * $window_ps}]
        foreach iterm $loads {
          set arrival [arrival_ps [iterm_pin $iterm]]
          if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
          }
        }
        if {$registers_only && [llength $loads] > 0 && $latest - $mean > $window_ps} {
          set input_net [[$last findITerm A] getNet]
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
          }
          odb::dbInst_destroy $last
          odb::dbNet_destroy $output_net
          set buffers [lrange $buffers 0 end-1]
          incr removed
          incr changed
        }
      }
      lappend trimmed $buffers
    }
    set chains $trimmed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    set mean [clock_mean_arrival_ps $clock]
  }
  # Port registers' clock arrivals against the mean after the pass, for the stage's log
  set early 0.0
  set late 0.0
  foreach clock_input $registers {
    set arrival [arrival_ps [iterm_pin $clock_input]]
    if {$arrival ne ""} {
      set early [expr {max($early, $mean - $arrival)}]
      set late [expr {max($late, $arrival - $mean)}]
    }
  }
  puts [format "port registers: %d delay buffers in %d chains, %d last stages taken off late chains, mean %.1f ps,\
    earliest %.1f ps before it, latest %.1f ps after it" [expr {$added - $removed}] [llength $chains] $removed $mean \
    $early $late]
  return [expr {$added - $removed}]
}

# GROUP GATES AT THEIR CLUSTERS
# Registers split by recursive bisection across the longer side of their box, in halves of whole
# clusters, until each part holds at most size registers and its box's half-perimeter is at most
# span_um
proc split_cluster {insts size {span_um 0}} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $insts] <= 1 || ([llength $insts] <= $size && ($span_um <= 0 || $dx + $dy <= [dbu $span_um]))} {
    return [list $insts]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] $index] $inst}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set clusters [expr {max(2, int(ceil([llength $insts] / double($size))))}]
  set first [expr {int(ceil($clusters / 2.0)) * [llength $insts] / $clusters}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$first - 1}]] $size $span_um] \
    [split_cluster [lrange $sorted $first end] $size $span_um]]
}

# Each synthesized clock gate (all but those named in exclude) is cloned once for each cluster of at
# most size of its registers within span_um (half-perimeter), the clones taking the gate's clock, enable and test enable, and each
# gate and clone of the given master is placed at its cluster's centre and drives its registers with
# no buffer between. The tree builder then builds one tree below the root gate to the gates and the
# free registers' leaves, in place of a tree to the gates and a full subtree below each: slice run 17
# had three or four buffer stages above each gate and two or three below it. Returns the gates'
# output nets, which the tree builder is told to skip. Macro clock pins must be detached first.
proc clone_group_gates {exclude size master {span_um 0} {test_enable_buffer ""}} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  set skip {}
  set clones 0
  set gates 0
  set buffers 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $exclude} {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set insts {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
    if {[llength $insts] == 0} {
      continue
    }
    incr gates
    set number 0
    set copies {}
    foreach cluster [split_cluster $insts $size $span_um] {
      if {$number == 0} {
        set target $gate
        $target swapMaster $gate_master
      } else {
        set target [odb::dbInst_create $block $gate_master "[$gate getName]c$number"]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [new_clock_net "[$gate getName]c${number}_gclk"]
        [$target findITerm GCLK] connect $net
        foreach inst $cluster {
          set iterm [$inst findITerm CLK]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set x 0
      set y 0
      foreach inst $cluster {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      $target setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $target setPlacementStatus PLACED
      lappend skip [[$target findITerm GCLK] getNet]
      lappend copies $target
      incr number
    }
    # A gate's copies share its test enable through a buffer of their own, since the test enable's net
    # reaches every gate: trial 18e's 153 clones on it left 48 of their SE pins at up to 433 ps of slew at
    # SS, over the 320 ps limit, where no repair runs after the tree stage
    if {$test_enable_buffer ne "" && [llength $copies] > 1} {
      set enable_net [[$gate findITerm SE] getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $test_enable_buffer] "[$gate getName]_se_buffer"]
      set x 0
      set y 0
      foreach copy $copies {
        lassign [$copy getLocation] cx cy
        incr x $cx
        incr y $cy
      }
      $buffer setLocation [expr {$x / [llength $copies]}] [expr {$y / [llength $copies]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $enable_net
      set buffered [odb::dbNet_create $block "[$gate getName]_se_buffered"]
      [$buffer findITerm Y] connect $buffered
      foreach copy $copies {
        set iterm [$copy findITerm SE]
        $iterm disconnect
        $iterm connect $buffered
      }
      incr buffers
    }
  }
  puts "group gates: $gates gates, $clones clones of $master, at most $size registers within $span_um um each,\
    $buffers test-enable buffers"
  return $skip
}

# The root gate's clock input is taken off the built tree and onto the clock port's net, and the gate
# takes the given master: the tree builder had put two buffer stages (68 ps at SS in slice run 17)
# between the port and the gate
proc advance_root_gate {gate_name master clock} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set port_net [[$block findBTerm $clock] getNet]
  set clock_input [$gate findITerm CLK]
  set old [[$clock_input getNet] getName]
  $clock_input disconnect
  $clock_input connect $port_net
  $gate swapMaster [[ord::get_db] findMaster $master]
  remove_unloaded_repeaters
  puts "root gate: $gate_name ($master) from $old to the port net [$port_net getName]"
}

# Mean arrival and count of the flip-flop clock pins below a net, through buffers
proc registers_below {net} {
  set total 0.0
  set count 0
  foreach below [tree_nets $net] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set arrival [arrival_ps [iterm_pin $iterm]]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
  }
  return [list [expr {$count > 0 ? $total / $count : 0.0}] $count]
}

# The tree builder balances branches with chains of its own delay buffers (delaybuf_*), BUFx12 stages
# of 20 to 25 ps. A chain element whose registers below all come more than tolerance_ps after the
# target (the registers' median arrival) is taken out, while taking it out brings them nearer the
# target, until no such element is left.
proc trim_delay_chains {clock tolerance_ps {rounds 16}} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set arrival [arrival_ps $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set cut {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} {
        continue
      }
      # Only the first element of a chain in this round, so that each cut is measured before the next
      set driver [net_driver_iterm $input]
      if {$driver ne "" && [string match delaybuf_* [[$driver getInst] getName]] &&
          [llength [$input getITerms]] == 2} {
        continue
      }
      lassign [registers_below $output] mean count
      if {$count == 0} {
        continue
      }
      set stage [expr {[arrival_ps [iterm_pin [$inst findITerm Y]]] - [arrival_ps [iterm_pin [$inst findITerm A]]]}]
      if {$mean - $target > $tolerance_ps && abs($mean - $stage - $target) < $mean - $target} {
        lappend cut $inst
      }
    }
    if {[llength $cut] == 0} {
      break
    }
    foreach inst $cut {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
  }
  puts [format "delay chains: %d tree delay buffers taken out, target %.1f ps" $removed $target]
}
