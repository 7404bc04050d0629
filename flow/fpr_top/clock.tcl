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

# Each slice's clock pin, taken off the port's net while the tree is built, so that the tree builder
# neither balances the registers' branch against the slices' insertion delay nor builds a branch for them.
# Top tree trial L0 (the tree file before this change, on run 17's placement with the slice of trial
# 18f): the worst setup path's clock ran through five of the tree builder's BUFx12 delay stages
# (delaybuf_34 to _38, 129.5 ps at SS) below the tree's second level, and the gated groups' target came
# to 535.2 ps; with the pins off the tree (trial L3) the target was 437.8 ps.
proc detach_block_clocks {clock} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $clock] ne "NULL" &&
        [[$inst findITerm $clock] getNet] ne "NULL"} {
      set iterm [$inst findITerm $clock]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $detached
}

# The slices' clock pins back on the port's net, each through a driver at the pin; the long-leaf repair
# then buffers the port's wire to them, and the slice balance below delays them to the registers
proc attach_block_clocks {detached driver_master} {
  foreach item $detached {
    lassign $item iterm net
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    set name "[$inst getName]_clock_driver"
    set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $driver_master] $name]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $net
    set output [new_clock_net $name]
    [$driver findITerm Y] connect $output
    $iterm connect $output
  }
}

# TREE
# The rule tables' clock pins are left out of the tree and hung on it afterwards ahead of the
# registers, so that their 50 ps hold is met at every corner without chains of hold buffers
set macro_clocks [detach_macro_clocks $macros]
set block_clocks [detach_block_clocks $clock_port]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
attach_block_clocks $block_clocks $clock_block_driver
estimate_parasitics -placement

# LONG LEAVES
# Run 7's tree hung the reset synchronizer and the register block in the south channel on a spine leaf
# 117 um away (clock slew 164 ps at 16 pins)
set before_repair [clock_buffer_names]
repair_clock_nets -max_wire_length $clock_max_wire_um
estimate_parasitics -placement

# LONG-LEAF TAPS
# The long-leaf repair adds its buffers after the tree was balanced, so the registers behind them
# arrive one or two buffers late against the rest of their leaf. In run 16 two of them,
# g_ingress[0].u_ingress.out_request[96] and [97], sat about 60 ps behind their leaf at the tree stage,
# and [97], made a port register when the scan reorder took it as the head of chain 20, set the port skew
# at SS to 61.0 ps against 58.8 ps. Each repair chain is tapped as far up the tree as brings its
# registers nearest their leaf's registers, within the same gate and within the long-leaf bound.
retap_long_leaves $before_repair $clock_max_wire_um $clock_balance_tolerance_ps

# BALANCE
# The branches below the synthesized clock gates and the slices' clock pins are brought to the
# registers' arrival by delay buffers, the slices counting their registers' insertion delay
balance_gated_groups $clock_port $gate_balance_share $clock_balance_tolerance_ps $clock_delay_buffer \
  $gate_advance_passes $gate_advance_slew_ps $gate_advance_wire_um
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
set report [open $out_dir/reports/4_cts_groups.txt w]
puts $report "# gated group: gate, mean register arrival at SS (ps, placement parasitics), registers, the gate's clock net"
foreach group [gated_groups $clock_port] {
  lassign $group gate mean count
  puts $report [format "%s %.1f %d %s" [$gate getName] $mean $count [[[$gate findITerm CLK] getNet] getName]]
}
close $report
