# Trial L1 of top tree attempt 3 (runs/run18_trials/README.rst), not part of the flow: the top's tree file
# of 59cafb6 with the tree built over the registers as if ungated and each gate cloned on each tree leaf
# that holds its registers. Run by top_tree_only.tcl in place of flow/fpr_top/clock.tcl.
# Names of the clock buffers in the design, as a dict for lookup
proc clock_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Mean arrival in ps of the flip-flop clock pins on a net, with their count
proc net_register_arrival {net} {
  set total 0.0
  set count 0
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
  if {$count == 0} {
    return {}
  }
  return [list [expr {$total / $count}] $count]
}

# Mean arrival of the flip-flops below a net, through buffers, with their count
proc tree_register_arrival {net} {
  set total 0.0
  set count 0
  foreach below [tree_nets $net] {
    set found [net_register_arrival $below]
    if {[llength $found] == 2} {
      set total [expr {$total + [lindex $found 0] * [lindex $found 1]}]
      incr count [lindex $found 1]
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$total / $count}] $count]
}

# Moves the input of each chain of long-leaf repair buffers (those not in before) up the tree, through
# tree buffers only and so never across a clock gate, to the net whose arrival puts the chain's registers
# nearest the registers of the leaf that it hung on. A net qualifies only if its driver stands within
# max_wire_um of the chain's first buffer. The move is made only if it brings the chain within
# tolerance_ps or halves its lateness at least.
proc retap_long_leaves {before max_wire_um tolerance_ps} {
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $before [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [net_driver_iterm $input]
    if {$driver eq "" || ![dict exists $before [[$driver getInst] getName]]} {
      continue
    }
    lappend heads $inst
  }
  set moved 0
  foreach head $heads {
    set leaf [[$head findITerm A] getNet]
    set siblings [net_register_arrival $leaf]
    set chain [tree_register_arrival [[$head findITerm Y] getNet]]
    if {[llength $siblings] != 2 || [llength $chain] != 2} {
      puts [format "long-leaf taps: %s has no registers to compare on its leaf or below it, left" [$head getName]]
      continue
    }
    set late [expr {[lindex $chain 0] - [lindex $siblings 0]}]
    lassign [$head getLocation] hx hy
    set leaf_out [arrival_ps [net_driver_pin $leaf]]
    set best $leaf
    set best_late $late
    set net $leaf
    while 1 {
      set driver [net_driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        break
      }
      set up [net_driver_iterm $net]
      if {$up eq ""} {
        break
      }
      lassign [[$up getInst] getLocation] ux uy
      if {(abs($ux - $hx) + abs($uy - $hy)) / 1000.0 > $max_wire_um} {
        continue
      }
      set up_out [arrival_ps [iterm_pin $up]]
      if {$up_out eq ""} {
        continue
      }
      set saved [expr {$leaf_out - $up_out}]
      if {abs($late - $saved) < abs($best_late)} {
        set best $net
        set best_late [expr {$late - $saved}]
      }
    }
    if {$best ne $leaf && (abs($best_late) <= $tolerance_ps || abs($best_late) <= abs($late) / 2.0)} {
      set input [$head findITerm A]
      $input disconnect
      $input connect $best
      incr moved
      puts [format "long-leaf taps: %s, %d registers %.1f ps after their leaf's %d, from %s to %s (%.1f ps by the arrivals)" \
        [$head getName] [lindex $chain 1] $late [lindex $siblings 1] [$leaf getName] [$best getName] $best_late]
    } else {
      puts [format "long-leaf taps: %s, %d registers %.1f ps after their leaf's %d, left on %s" \
        [$head getName] [lindex $chain 1] $late [lindex $siblings 1] [$leaf getName]]
    }
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
  puts [format "long-leaf taps: %d chains, %d moved up the tree" [llength $heads] $moved]
}


# Trial (top tree attempt 3), not part of the flow: the top's tree is built over its registers as if
# none were gated, and each synthesized gate is then cloned once on each tree leaf that holds its
# registers, so that a gated register sits one gate below a leaf of the one balanced tree in place of a
# tree to the gates, a gate and a subtree below it (runs/run18_trials/README.rst, top tree attempts).

# Registers taken from their gates onto the gates' clock nets, and the gates off the clock
proc ungate_registers {clock} {
  set block [ord::get_db_block]
  set owner {}
  set gates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] ||
        [clock_source_port [$gate findITerm CLK]] ne $clock} {
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set gclk [[$gate findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        dict set owner [[$iterm getInst] getName] [$gate getName]
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    [$gate findITerm CLK] disconnect
    lappend gates $gate
  }
  puts [format "leaf clones: %d gates taken off the clock, %d registers on the ungated tree" \
    [llength $gates] [dict size $owner]]
  return $owner
}

# Each gate is cloned once on each leaf net of the built tree that holds its registers: the clone takes
# the leaf as its clock, the gate's enable and test enable, and drives those registers; the gate itself
# serves as its first copy. A gate's copies share one test-enable buffer, as in the slice.
proc clone_on_leaves {clock owner master test_enable_buffer} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  set port_net [[$block findBTerm $clock] getNet]
  set leaves {}
  foreach net [tree_nets $port_net] {
    set by_gate {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $owner $name]} {
        dict lappend by_gate [dict get $owner $name] $iterm
      }
    }
    if {[dict size $by_gate] > 0} {
      lappend leaves [list $net $by_gate]
    }
  }
  set copies {}
  set clones 0
  set sizes {}
  foreach leaf $leaves {
    lassign $leaf net by_gate
    dict for {gate_name iterms} $by_gate {
      set gate [$block findInst $gate_name]
      if {![dict exists $copies $gate_name]} {
        set target $gate
        $target swapMaster $gate_master
        [$target findITerm CLK] connect $net
        set gclk [[$target findITerm GCLK] getNet]
      } else {
        set number [llength [dict get $copies $gate_name]]
        set target [odb::dbInst_create $block $gate_master "${gate_name}l$number"]
        foreach pin {ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm CLK] connect $net
        set gclk [new_clock_net "${gate_name}l${number}_gclk"]
        [$target findITerm GCLK] connect $gclk
        incr clones
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $gclk
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      $target setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $target setPlacementStatus PLACED
      dict lappend copies $gate_name $target
      lappend sizes [llength $iterms]
    }
  }
  set buffers 0
  dict for {gate_name list} $copies {
    if {[llength $list] < 2} {
      continue
    }
    set gate [$block findInst $gate_name]
    set enable_net [[$gate findITerm SE] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $test_enable_buffer] "${gate_name}_se_buffer"]
    set x 0
    set y 0
    foreach copy $list {
      lassign [$copy getLocation] cx cy
      incr x $cx
      incr y $cy
    }
    $buffer setLocation [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    set buffered [odb::dbNet_create $block "${gate_name}_se_buffered"]
    [$buffer findITerm Y] connect $buffered
    foreach copy $list {
      set iterm [$copy findITerm SE]
      $iterm disconnect
      $iterm connect $buffered
    }
    incr buffers
  }
  set sorted [lsort -integer $sizes]
  puts [format "leaf clones: %d leaves, %d gates, %d clones of %s, %d test-enable buffers, registers per copy %d to %d (median %d)" \
    [llength $leaves] [dict size $copies] $clones $master $buffers [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# Free registers that share a leaf with gated ones, or sit on a leaf of their own, move behind a buffer
# so that they arrive with the gated registers, one gate's delay below the leaf
proc buffer_free_registers {clock owner master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set added 0
  foreach net [tree_nets $port_net] {
    if {$net eq $port_net} {
      continue
    }
    set free {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] &&
          ![dict exists $owner [[$iterm getInst] getName]]} {
        lappend free $iterm
      }
    }
    if {[llength $free] == 0} {
      continue
    }
    set name "free_leaf_$added"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net
    set output [new_clock_net $name]
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $free {
      $iterm disconnect
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    $buffer setLocation [expr {$x / [llength $free]}] [expr {$y / [llength $free]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "leaf clones: $added free-register leaf buffers of $master"
}

proc report_arrivals {label} {
  estimate_parasitics -placement
  set groups [gated_groups $::clock_port]
  set means [lmap group $groups {lindex $group 1}]
  puts [format "%s: %d gated copies, means %.1f to %.1f ps, all registers %.1f ps" $label [llength $groups] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_register_arrival_ps]]
}

# TREE
set macro_clocks [detach_macro_clocks $macros]
set owner [ungate_registers $clock_port]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
puts [format "leaf clones: ungated tree, registers at %.1f ps" [mean_register_arrival_ps]]

# LONG LEAVES
set before_repair [clock_buffer_names]
repair_clock_nets -max_wire_length $clock_max_wire_um
estimate_parasitics -placement
retap_long_leaves $before_repair $clock_max_wire_um $clock_balance_tolerance_ps

# LEAF CLONES
set leaf_gate_master [expr {[info exists ::env(TRIAL_LEAF_GATE)] ? $::env(TRIAL_LEAF_GATE) : "ICGx5_ASAP7_75t_L"}]
set free_master [expr {[info exists ::env(TRIAL_FREE_BUFFER)] ? $::env(TRIAL_FREE_BUFFER) : "BUFx4_ASAP7_75t_L"}]
clone_on_leaves $clock_port $owner $leaf_gate_master BUFx4_ASAP7_75t_L
buffer_free_registers $clock_port $owner $free_master
report_arrivals "leaf clones placed"

# BALANCE
balance_gated_groups $clock_port $gate_balance_share $clock_balance_tolerance_ps $clock_delay_buffer \
  $gate_advance_passes
report_arrivals "leaf clones balanced"
lassign [attach_macro_clocks $macro_clocks $macro_clock_lead_ps $macro_group_um $clock_root_buffer \
  $macro_leaf_buffer] target measured
puts [format "macro clock: %.1f ps against %.1f ps" $measured $target]

# SLICE CLOCKS
# The slices come last, timed as after the tree with the constraints read again, and aimed against the mean of
# clk_core's registers alone. Run 12's first tree aimed them before the macro clocks and against a mean that held
# the register port's registers, 9 ps under the mean that the tree stage ended with.
# The view's insertion delay holds for a sharp edge at the slice's pin (12.8 fF), so a strong buffer drives the pin.
# With the last BUFx2 of the chain there, run 12's pins saw 80 ps of slew and the registers 344 ps in place of 327 ps at SS.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set slice_insertion [block_insertion_ps build/$slice_master/views/${slice_master}_SS.insertion]
set slice_offset [expr {$clock_block_offset_ps + [clock_mean_arrival_ps $clock_port] - [mean_register_arrival_ps]}]
balance_block_clocks $clock_port $slice_insertion $clock_block_tolerance_ps $clock_delay_buffer $slice_offset \
  $clock_block_driver

report_clock_latency -clock $clock_port > $out_dir/reports/4_cts_latency.txt
