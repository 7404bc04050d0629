Trials of run 18: hold, clock and ECO recovery
==============================================

The trials behind the flow changes of the clock and hold recovery: the hold cells counted by class, the hold
slack's movement from the tree stage to the routed databases, the scan chains ordered by clock leaf, the slice's
group gates cloned at their clusters, and the ECO routed in the route stage's session. Each trial ran from a copy of
the working tree of its time with the inputs named; none is a release database. The scripts are kept as they were
run (run them from the repository's root with its ``build/`` in place). "Run 17" is the release-candidate run of
commit fb4fb7b (``runs/run17.rst``). Figures at the tree stage are at SS with placement parasitics, which read the
slice's register insertion about 10% longer than its routed extraction (414.8 against 375.5 ps in run 17).

Scripts
-------

- ``scripts/hold_cells.tcl`` (committed with the flow, ``make hold-cells``): the hold cells of a database by class,
  from its structure alone.
- ``hold_movement.tcl``: hold slack at FF of every timed endpoint of one stage's database, with the test controls
  free as in the flow's hold repair (``STAGE`` 4_cts with placement parasitics, 6_final with its SPEF).
- ``si_hop_class.tcl``: each scan input's hop class (launching flop on the same clock leaf net, below the same clock
  gate, or below another).
- ``slice_tree.tcl``: the slice's clock arrivals at SS by group gate, the root gate and all registers.
- ``top_clock_clones.tcl``: the top's tree file with its group gates cloned (top tree trials C1 to C5 below); not
  part of the flow.
- ``worst_setup.tcl``: the worst 20 setup endpoints at SS of a level's final database with its SPEF, one path each.
- ``slice_cts.sh``: the slice's tree stage with the hold-cell count and the tree arrivals (trials T0 to T10); it
  names the trial folder of its time.
- ``dr_eco.tcl``: the route stage's file from its detailed route on, started from a global-route database (trial
  18d); it loads ``5_grt``, which ``load_stage`` reads with ideal clocks.
- ``top_tree_only.tcl``: the top's tree file alone on a placed database, with the registers' and the gated copies'
  arrivals (top tree attempt 3, trials L0 to L3).
- ``top_leaf_clones.tcl``: the top's tree built as if ungated with a gate clone on each leaf (trial L1); not part of
  the flow.

Hold cells of run 17 by class
-----------------------------

``scripts/hold_cells.tcl`` on run 17's tree-stage databases (every hold cell is an ``HB4xp67``, named ``hold*`` by the
repair):

.. list-table::
   :header-rows: 1

   * - class
     - slice
     - top
   * - scan hop, launching flop on the capturing flop's clock leaf
     - 0
     - 3,429
   * - scan hop, another leaf below the same clock gate
     - 54
     - 2,171
   * - scan hop, below another clock gate
     - 2,611
     - 6,293
   * - scan input port
     - 16
     - 9
   * - input port
     - 332
     - 1,932
   * - functional, between gated groups (no functional hold cell sat inside one group)
     - 493
     - 695
   * - total (area)
     - 3,506 (255.6 um2)
     - 14,529 (1,482.7 um2)

So 11,893 of the top's 14,529 hold cells and 2,681 of the slice's 3,506 sat on scan hops. The top held every scan
input to 30 ps (``scan_input_hold_margin_ps``), which a hop on one clock leaf, with about 0 ps of skew, meets only
with delay cells. The slice held them to 10 ps, and its chains, ordered by location within 20 ps bins of clock
arrival, had 1,258 of their 4,956 hops on one leaf and 2,898 below different group gates.

Hold movement from the tree stage to the routed database
--------------------------------------------------------

``hold_movement.tcl`` at FF on run 17's ``4_cts.odb`` (placement parasitics) and ``6_final.odb`` (its SPEF), joined by
endpoint and, for the scan inputs, with ``si_hop_class.tcl``'s classes. "Near" endpoints are those within 45 ps at the
tree stage, the ones that a margin decides; a negative movement is hold lost.

.. list-table::
   :header-rows: 1

   * - endpoints
     - near endpoints
     - worst movement
     - 1% beyond
     - worst routed
   * - top, register data pins (D, enables, macro pins)
     - 6,978
     - -16.5 ps
     - -12.7 ps
     - +7.4 ps
   * - top, scan inputs on the launching flop's leaf
     - 274
     - -10.3 ps
     - -6.6 ps
     - +22.4 ps
   * - top, scan inputs on another leaf, same gate
     - 99
     - -15.9 ps
     - -15.9 ps
     - +18.5 ps
   * - top, scan inputs below another gate
     - 4,131
     - -16.3 ps
     - -8.3 ps
     - +19.7 ps
   * - slice, register data pins
     - 2,457
     - -10.3 ps
     - -6.0 ps
     - +10.1 ps
   * - slice, scan inputs on one leaf / same gate / another gate
     - 1,246 / 790 / 2,894
     - -7.1 / -8.0 / -7.3 ps
     - -3.9 / -5.7 / -4.0 ps
     - +13.8 / +10.0 / +9.7 ps

The same comparison against the global-route database read back in a new session (``STAGE=5_grt``) was not used:
that session's ``estimate_parasitics -global_routing`` warned of missing routes on 949 of the slice's nets
(EST-0026) and moved the median register data pin by -15.9 ps, so it does not stand for the route stage's own
global-route timing.

The top's tree-stage margins were set from this (``flow/fpr_top/setup.tcl``): register data pins 10 ps (from 15),
scan inputs launched on their own clock leaf 10 ps (the shift margin, new), other scan inputs 18 ps (from 30 for
all), inputs unchanged at 35 ps. Endpoints that move further are left to the ECO on the routed top's extraction.

Scan chains by clock leaf
-------------------------

``reorder_scan_chains`` (``flow/lib/scan.tcl``) keeps its late-to-early bins of 20 ps but orders each bin's flops by
clock leaf net, the leaves by the location of their flops' centre over 20 um bands and each leaf's flops by
location. On run 17's placements the report of the tree stage reads 1,077 to 1,119 of each slice chain's 1,238 hops
on one leaf (4,401 of 4,952) and 1,376 to 1,465 of a top chain's 1,679 (top trial 18b).

Slice tree trials
-----------------

The slice's tree stage on run 17's ``3_place.odb`` with the working tree of each trial (``cts.sh`` of the trial
folder: ``flow/stages/cts.tcl``, then ``scripts/hold_cells.tcl`` and ``slice_tree.tcl``), 4 threads, about two
minutes each. "Mean" is all 4,965 registers' clock arrival at SS, with the port's own 43.5 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean (ps)
     - hold cells
     - cell area (um2)
     - setup (ps)
   * - run 17
     - as built
     - 414.8
     - 3,506
     - 3,936.9
     - +15.0
   * - T0
     - scan chains by clock leaf
     - 414.8
     - 1,047
     - 3,757.6
     - +14.9
   * - T1
     - T0, group gates moved to their registers' centre
     - 413.4
     - 1,257
     - 3,773.2
     - +24.7
   * - T2
     - T0, each group gate cloned for each 20 registers, the tree builder building below the clones
     - 400.4
     - 1,596
     - 3,853.6
     - +12.2
   * - T3
     - T2, the clones' outputs skipped by the tree builder, clones ICGx3
     - 364.4
     - 915
     - 3,687.5
     - +10.3
   * - T4
     - T3, macro clustering 12 sinks and 40 um
     - 367.5
     - 1,022
     - 3,689.8
     - +12.7
   * - T5
     - T3, the root gate (ICGx4) clocked from the port's net
     - 314.0
     - 756
     - 3,675.3
     - +23.2
   * - T6
     - T5, clones ICGx4 of 16 registers
     - 309.8
     - 820
     - 3,696.9
     - +9.3
   * - T7
     - T5, clones ICGx5
     - 309.9
     - 743
     - 3,679.3
     - +26.4
   * - T8
     - T7, the tree builder's delay chain on the ungated branch trimmed
     - 309.1
     - 731
     - 3,677.9
     - +26.4
   * - T9
     - T8 with clusters of at most 40 um and ``-no_insertion_delay``
     - 388.7
     - 1,499
     - 3,725.9
     - +4.1
   * - T10
     - T8 with clusters of at most 40 um (the flow)
     - 308.6
     - 738
     - 3,678.8
     - +13.7

Clock slew at TT at the tree stage (the worst register clock pin): run 17 34.8 ps, T5 60.2 ps (ICGx3 with 19
registers), T6 39.7 ps, T7 40.9 ps. In T5 the 40 ungated registers of the sweeper stayed behind the tree builder's
chain of seven BUFx12 (``delaybuf_0`` to ``_6``) that had balanced the root gate's two stages, 44 ps after the
mean; T8's ``trim_delay_chains`` took two of them out and put them at 308.7 ps against the mean of 309.1 ps. On
T7's database, with a final stage run on it for its netlist, ``signoff run --only equiv`` passed (6 of 6 items):
the clones are proved equal to the synthesized netlist with each register's clock.

Where the slice's insertion goes (run 17 routed, SS): 68 ps from the pin to the root gate through two buffers over
the 100 um from the pin at the die's corner to the gate at its centre, 32 ps in the root gate, 107 to 163 ps through
three to five stages to a group gate's clock input, 22 ps in the gate and about 100 ps through two or three stages
below it. The free registers sat seven stages below the root gate. T10 keeps the path to the gates (three stages)
and takes out the pin's two buffers and the stages below the gates.

Top tree trials (not taken into the flow)
-----------------------------------------

``top_clock_clones.tcl`` in place of the top's tree file, on run 17's placement with run 17's slice views: the top's
76 group gates cloned as in the slice, the slices' clock pins off the tree while it is built and back on the port's
net with a driver each, and a chain of BUFx2 at the register tree's root that aims the top's registers at the
slices' (``delay_register_tree``). Tree-only runs (the tree file alone, about five minutes each):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - gated group means after four advance passes
   * - C1
     - clones of at most 20 registers, any span (run through the stage: hold repair met 4,498 endpoints, worst
       -188.6 ps at FF, and was stopped)
     - 371.4 to 525.3 ps
   * - C2
     - clones within 40 um (562 clones)
     - 375.0 to 435.5 ps, 362 delay buffers
   * - C3
     - C2, macro clustering 10 sinks and 40 um
     - 361.3 to 541.6 ps
   * - C4
     - C2, macro clustering 20 sinks and 40 um
     - 337.1 to 945.9 ps
   * - C5
     - C2, ``-no_insertion_delay``
     - 443.4 to 815.3 ps

The tree builder takes the gates as macro sinks and leaves their tree's leaves long: in C1 the latest clones hung
behind a long-wire repair buffer (``max_length7876``, BUFx6f) that drove 33 gates at 467.9 ps, four H-tree levels
below ``clkbuf_0_clk_core``, and the advance pass moved them up one buffer a pass without converging. With the
slices' pins off the tree they were reached at 125.6 to 187.6 ps (run 17: 225.8 to 246.4 ps). None of these left
the top's groups within the 15 ps tolerance, so the top keeps run 17's tree file; see top trial 18c for what the
slice's shorter tree alone gives the top.

Slice trial 18a: the slice's whole flow
---------------------------------------

``make slice-final slice-views`` in a clean copy of the working tree of d5648a0's parent work (the clones without the
40 um span, an ICGx4 root gate, run 5's outline), from synthesis, with 8 threads for routing and 4 elsewhere: 33
minutes (synthesis 13 s, placement 70 s, the tree 109 s, the route stage with its ECO 1,749 s, the final stage 33 s).

- Tree stage: 142 clones of the 28 group gates; the root gate moved from the tree's second stage to the port's
  net; two of the tree builder's delay buffers taken out; gated groups 275.5 to 305.7 ps at the tree stage, no delay
  buffer; 731 hold cells (41 on scan hops across gates, 262 at inputs, 417 functional); 1,127 to 1,154 of each
  chain's 1,238 hops on one clock leaf.
- Route stage: after detailed routing the extraction read hold at -10.5 ps at FF
  (``u_decide.recent_entry[0][150]``'s SI pin). The ECO, in the route stage's session, added 8 hold buffers (16 nets
  routed again), and the router's passes in that session read 304, 25, 11 and 0 violations: ``eco: routed in the
  route stage's session``, ``eco: 0 router markers left``, 576 s for the whole ECO. Final: setup +48.9 ps at SS, hold
  +10.2 ps at FF (run 17: +44.6 and +9.7 ps), cell area 3,681.5 um2 with taps, utilization 49.92%.
- Views: insertion 226.0 ps at SS, 168.7 ps at TT, 136.1 ps at FF (run 17: 327.1 ps at SS). ``slice_tree.tcl`` on the
  final database with its SPEF: all registers 270.3 ps after the clock edge at SS with the port's 43.5 ps, the root
  gate's output at 92.5 ps, the group gates' clock inputs at about 217 ps, three stages below the root gate.
- ``signoff run -j 6 signoff/fpr_slice.toml`` on it: SIGNOFF FAIL, 26 passed, ``mutants`` open (its pending row) and
  ``record`` failed on the figures that the change moved, against run 17's in ``runs/signoff.csv``: cell area
  3,612.3 against 3,882.1 um2 (a 2% band) and wire length 180,710 against 177,100 um. ``equiv``, ``gatesim``,
  ``clocks`` (port skew 14.5 ps at SS, clock slew 52.0 ps at TT against 60, run 17: 35.1 ps), ``slack`` and every
  layout check passed.
- Own checks run on it: ``scripts/scan_shift fpr_slice`` passed (four chains of 1,239), and ``scripts/power_ratio
  fpr_slice`` passed once the netlist simulations read the larger gates' models (its first run stopped with
  Verilator's MODMISSING on ``ICGx5_ASAP7_75t_L``, which ``scripts/cells/asap7_clock_gates.v`` now supplies): at TT
  with extracted parasitics, standard cells 7.335 mW at full load and 0.193 mW idle (run 17: 7.418 and 0.241 mW), of
  which the clock network (sign-off's power group ``Clock``) 1.862 mW at full load (run 17: 1.873 mW). The sequential
  cells, 3.069 mW, carry the registers' own clock pins.

The slice's power at full load fell 1.1%, its idle power 20%. The hold cells that the leaf order removed were mostly
on scan hops, whose data toggles with the registers' outputs; the clones (ICGx5) take about as much clock power as
the buffers they replace.

Top trials on run 17's placement
--------------------------------

Top trial 18b: run 17's ``3_place.odb`` and run 17's slice views, the tree stage and the route stage of the working
tree (scan order by leaf, the new margins, the ECO in the route stage's session), 4 threads for the tree and 8 for
routing.

- Tree stage (459 s): hold cells 3,108 (functional and shift at 10 ps), 611 (1,848 scan inputs launched from another
  leaf at 18 ps; 9,992 on one leaf kept at 10 ps) and 615 (inputs at 35 ps), 4,334 in all against 14,529; 57,964
  instances against 68,163, cell area 8,752.1 um2, setup +19.6 ps (run 17: +14.0 ps).
- Global route: no overflow after its extra iterations, 135 hold cells more, setup +26.5 ps, 58,917 instances, cell
  area 8,858.9 um2, 86.39% of the placeable area (run 17: +26.9 ps, 9,941.8 um2, 87.78%).
- Detailed route: 31,070, 6,774, 5,684, 385, 29, 2 and 2 violations over its first seven passes, then one marker for
  28 passes and 0 at the 36th (run 17: 0 at the 8th).
- ECO in the session: extraction read hold +5.3 ps at FF and setup +20.6 ps at SS (5.9 ps of setup lost from global
  route to extraction, against 14.4 ps in run 17); the input-port pass (10 ps) added 30 hold buffers, and 60 nets
  were routed again. Its detailed route had begun (track assignment over the whole top, then the first pass) when the
  machine's memory ran out with a second top route and a slice route beside it, and the kernel killed the session
  (23.3 GB resident). It did not finish; trial 18d repeats it.

Top trial 18c: run 17's ``3_place.odb`` with trial 18a's slice views, the tree stage and the global route.

- Tree stage (497 s): gated groups aimed at 539.8 ps (run 17: 647.7 ps); the slices' pins at 233.5 to 260.8 ps,
  delayed to 307.9 to 315.6 ps for their registers to meet the target with the view's 226.0 ps; hold cells 4,101
  (1,558 on scan hops, 1,941 at inputs, 596 functional); cell area 8,722.0 um2, 86.22%. The slices' trim left
  ``u_slice1`` 9.1 ps late with no stage left to swap.
- Global route (320 s): no overflow, 157 hold cells more, setup +25.5 ps, 58,683 instances, cell area 8,829.3 um2,
  86.36%.

The top's register target fell by 108 ps with the slice's shorter insertion alone, since the tree builder balances
the top's register tree against the slices' pins with the views' insertion delay.

Slice trial 18e: the outline derived again
------------------------------------------

``make slice-final slice-views`` in a clean copy of d5648a0 with an ICGx4 root gate (the flow's ICGx8DC came after):
the slice's outline from 6,631 um2 at 52% (core 123.61 x 103.68 um), 153 clones within 40 um, 36 minutes (the tree
151 s, the route stage with its ECO 1,892 s).

- Tree stage: 817 hold cells (57 on scan hops across gates, 272 at inputs, 479 functional); 1,120 to 1,150 of each
  chain's 1,238 hops on one leaf.
- ECO in the route stage's session: extraction read hold +3.2 ps at FF against the 5 ps margin, 6 cells and 12 nets,
  0 router markers, 514 s.
- Final: setup +17.3 ps at SS (``compare_same_set[0]`` into ``u_results.entry[1][30]``, captured behind the clone
  ``_37543_``), hold +10.2 ps at FF, cell area 3,688.8 um2 with taps, utilization 51.80%, insertion 225.7 ps at SS in
  the view.

The smaller outline took 31.6 ps of setup against trial 18a's larger one; the worst endpoints are the same results
entries in both.

``signoff run -j 6 signoff/fpr_slice.toml`` on trial 18e: SIGNOFF FAIL, 24 passed, ``mutants`` open, and three
checks failed:

- ``electrical``: 48 to 51 pins over the 320 ps slew limit in every mode and corner, all of them clones' SE pins
  (``_37566_c2/SE`` 433 ps at SS). The test enable's net reached every gate and clone (153 more loads than in run
  17), and the slice runs no repair after the tree stage. The flow now gives each gate's copies a BUFx4 of their
  own on that net (``clone_group_gates``, ``clock_gate_enable_buffer``).
- ``ir``: VSS 1.087% (7.61 mV) at ``macro_clock_leaf_5`` (66.42, 34.02) against the slice's 1%; VDD passed. Trial
  18a read 0.860% at the same place and run 17 0.824% at the same height in another gap. The drop map
  (``ir/VSS.voltage.csv``) is flat at 0.7 to 2.7 mV in 4 um bands of height everywhere but the band at 32 to 36 um
  (7.61 mV), the top rows of the 8 um gap between the tables at x = 59.98 to 67.99 um. The gap's rows end at the
  macros' halos, and the core grid's M5 straps at a 5.4 um pitch give the gap one strap, at x = 62.46 um: the rails
  feed the gap's east end over 4.5 um of 18 nm M1 and M2. The flow now sets the core's M5 straps at 2.7 um
  (``core_strap_pitch_um``).
- ``record``: cell area 3,621.3 against 3,882.1 um2, core 12,815 against 13,283 um2, die 13,816 against 14,300 um2,
  setup +17.3 against +45.0 ps and wire length 180,870 against 177,100 um, the figures that the change moved.

Slice trial 18f: the flow of 5429cb5
------------------------------------

``make slice-final slice-views`` in a clean copy of the flow of 5429cb5 (each gate's copies on a test-enable buffer of
their own, the core's M5 straps at 2.7 um, the ICGx8DC root gate): 33 minutes (the tree 101 s, the route stage with its
ECO 1,738 s).

- Tree stage: 153 clones and 28 test-enable buffers, 858 hold cells (65 on scan hops across gates, 13 at scan
  inputs, 297 at inputs, 481 functional); 1,110 to 1,146 of each chain's 1,238 hops on one leaf.
- ECO in the route stage's session: extraction read hold +7.8 ps at FF (margin 5 ps), 5 cells, 0 router markers,
  573 s.
- Final: setup +31.3 ps at SS, hold +10.2 ps at FF, cell area 3,694.7 um2 with taps, utilization 51.84%, insertion
  217.7 ps at SS, 165.3 ps at TT and 135.7 ps at FF in the views (run 17: 327.1, 243.5 and 195.9 ps).
- ``signoff run -j 6 signoff/fpr_slice.toml``: SIGNOFF FAIL, 26 passed, ``mutants`` open and ``record`` failed on
  the moved figures (cell area 3,627.1 against 3,882.1 um2, core 12,815 against 13,283 um2, die 13,816 against
  14,300 um2, wire length 183,140 against 177,100 um). ``electrical`` 13 of 13, IR 0.387% on VDD and 0.447% on VSS
  (run 17: 0.931% and 0.824%), port skew 14.3 ps at SS, clock slew 52.9 ps at TT against 60 ps
  (``u_drain.job_entry[2][114]``, behind a clone with 20 registers).
- Own checks on it: ``scripts/scan_shift fpr_slice`` passed; ``scripts/power_ratio fpr_slice`` passed: standard cells
  7.397 mW at full load and 0.193 mW idle, 2.60% (run 17: 7.418 and 0.241 mW, 3.25%); the clock network
  (sign-off's group ``Clock``) 1.906 mW at full load against run 17's 1.873 mW, sequential cells 3.083 mW,
  combinational 2.409 mW against 2.496 mW.

- The worst 20 setup endpoints at SS (``worst_setup.tcl`` on the final database with its SPEF, func mode) all start
  at ``compare_same_set[0]`` (+31.3 to +36.0 ps): 14 end in ``u_drain.job_entry`` registers and six in clone
  enables (``_37561_c2/ENA`` +31.8 ps, ``_37561_``, ``_37561_c1``, ``_37561_c4``, ``_37559_c4``, ``_37540_c4``). A
  clone's clock input comes one gate's delay ahead of its registers (about 44 ps in trial 18a; run 17's group gates
  were clocked 90 to 126 ps ahead of theirs), so the enables' paths lose little more than the data paths beside
  them; the endpoints share one launching register whose compare result fans out to the drain's entries and their
  gates.

The slice's full-load standard-cell power fell 0.3% (aim -10%): the hold cells that the leaf order took out were
0.09 mW of combinational power, and the clock network, with 153 ICGx5 clones and their test-enable buffers in place
of the group subtrees' buffers, drew 0.03 mW more. The registers' own clock pins, 3.1 mW, stay.

Top trial 18d: the ECO routed in the route stage's session
----------------------------------------------------------

Trial 18c's ``5_grt.odb`` with ``dr_eco.tcl``: the route stage's file from its detailed route on (detailed route,
``5_route``, then ``flow/stages/eco.tcl`` in the same session), 8 threads. For a change of some size the ECO's hold
margin was raised from the flow's 0 to 10 ps (``TRIAL_ECO_HOLD_MARGIN``). The trial loads its database under the
stage name ``5_grt``, which ``load_stage`` does not count among the built trees, so this session read the constraints
with ideal clocks: its ECO repair (16 endpoints under 10 ps, worst -1.9 ps) and its timing lines are not figures of
the design. Its routing is the point: 16 hold buffers, 32 nets released.

- Detailed route: 30,645, 6,922, 5,846, 361, 11, 3, 3 and 0 violations over eight passes.
- ECO in the session: the extraction of ``5_route`` by a session of its own, the repair, the incremental global
  route (no GCell over capacity), and the router in the same session over the released nets: 185, 5, 2, 1, 1 and 0
  violations over six passes, ``eco: routed in the route stage's session``, ``eco: 0 router markers left``, no
  antenna violation, 2,175 s for the whole ECO. The route stage with its ECO took 1 hour 56 minutes beside slice runs
  and sign-off runs, at a largest resident set of 24.6 GB.
- The final stage on its ``5_eco.odb``, which reads the constraints with the tree built: setup +20.5 ps at SS and
  hold +4.9 ps at FF on the flow's extraction, 58,699 instances, cell area 8,830.9 um2, 86.36% of the placeable area.

- ``signoff run -j 8 signoff/fpr_top.toml --only routing,lvs,drc,antenna,slack,clocks,electrical,ir`` on the final
  database, with trial 18a's slice (SIGNOFF PARTIAL, 7 passed, antenna not applicable): setup +20.5 ps at SS
  (``u_slice0/res_valid`` into the return crossbar's ``g_queue[1].pointer[1]``), hold +4.9 ps at FF
  (``g_ingress[1].u_ingress.out_request[105]`` into the steering crossbar's ``entry_data[105]``), port skew 47.6 ps at
  SS, 35.1 ps at TT and 27.3 ps at FF against 58.8 ps (run 17: 37.3, 26.3 and 21.0 ps), clock slew 41.6 ps at TT, IR
  1.18% on VDD and 1.40% on VSS (run 17: 1.38% and 1.74%), no open, short or routing violation, DRC clean on the
  windows drawn and LVS clean. The record, the bench checks and the levels were not run.
- ``scripts/clock_levels`` on it with trial 18a's slice (``CLOCK LEVELS PASS``): the top's registers at 526.8 ps at SS
  and 314.7 ps at FF (run 17: 636.1 and 380.4 ps), the slices' registers 226.3 to 226.5 ps from their pins at SS,
  offsets from the top's mean -7.4 to +2.2 ps at SS and -1.8 to +3.1 ps at FF.
- ``scripts/flat_timing`` on it (``FLAT TIMING PASS``): func SS setup +26.8 ps (ports +35.1 ps), func FF hold +4.9 ps
  (ports +15.9 ps), shift SS setup +958.7 ps, shift FF hold +4.9 ps (run 17: +19.5, +7.4 and +9.1 ps at the ports).
- ``scripts/power_ratio fpr_slice fpr_top`` on it (``POWER RATIO PASS``): the top with its slices 54.232 mW of
  standard cells at full load and 4.214 mW idle, 7.77% (run 17: 55.518 and 4.619 mW, 8.32%); the clock network
  14.493 mW against 14.704 mW, combinational cells 17.763 mW against 18.967 mW, sequential 21.992 mW against
  21.861 mW. Full load fell 2.3% (aim -10%).

Top runs 14 and 15 read the routed top back for the ECO in a new session, where the router's first passes went over
the whole top with hundreds of markers and did not converge in the time that those runs gave them
(``runs/run14.rst``, ``runs/run15.rst``); here the router that routed the block routed the change, as in the slice's
trials 18a, 18e and 18f.

Top tree attempt 3: the slices off the tree while it is built
-------------------------------------------------------------

Run 17's placement of the top (``3_place.odb`` of fb4fb7b) with trial 18f's slice views, 4 threads. L0 to L3 are
tree-only runs (``top_tree_only.tcl``, about four minutes each); L4 to L6 are the tree stage (``flow/stages/cts.tcl``)
of the working tree.

.. list-table::
   :header-rows: 1

   * - trial
     - tree file
     - at the tree's end (SS, placement parasitics)
   * - L0
     - the flow's of 59cafb6 (the slices' clock pins on the tree while it is built)
     - gated groups aimed at 535.2 ps, means 506.3 to 552.0 ps, registers 534.0 ps; 1,737 clock cells, 392.5 um2
   * - L1
     - ``top_leaf_clones.tcl``: the 74 gates of ``clk_core`` taken off the clock, the tree built over all 11,575
       gated and the free registers, then a clone of each gate on each leaf that holds its registers
     - the ungated tree reached the registers at 437.0 ps; 2,409 clones over 590 leaves, a median of four registers a
       copy; after four advance passes the copies' means spread from 403.8 to 776.9 ps (the advance moved copies
       onto upper tree nets, which then drove up to 164 pins), registers 486.2 ps; 3,464 clock cells. Not taken.
   * - L2
     - L0 with the slices' clock pins off the port's net while the tree is built, then back on it through a BUFx12
       at each pin (as in trials C1 to C5)
     - the tree builder's registers at 429.1 ps; target 437.8 ps, 19 gates still late after four advance passes,
       means 421.5 to 498.5 ps, registers 448.2 ps
   * - L3
     - L2 with eight advance passes
     - 13 gates late after the eighth pass; means 416.7 to 465.3 ps, registers 433.4 ps, the slices' pins at 206.3
       to 207.9 ps; 1,716 clock cells, 386.0 um2
   * - L4
     - L3 as the flow (6e967d7), the whole tree stage
     - 4,533 hold cells (1,522 on scan hops, 6 at scan inputs, 1,481 at inputs, 1,524 functional across groups),
       setup +30.7 ps, 58,106 instances, cell area 8,756.6 um2, 86.26%. The slices' trim left ``u_slice3`` 23.0 ps
       and ``u_slice2`` 8.5 ps behind their target with every stage swapped to the fast master
   * - L5
     - L4 with a trim that adds a stage at any lead and takes one out at any lag
     - the trim cycled ``u_slice3`` between -8.8 and +10.7 ps and ended at +10.7 ps
   * - L6
     - L5 with half-stage steps (f40edd9): a fast stage swapped back up to 8 ps ahead, a stage taken out only more
       than 8 ps behind, twelve rounds
     - trim ended in round 6 at +0.0, +0.9, -3.0 and +7.1 ps (``u_slice3`` left with no slow stage, under half a
       stage behind); hold cells, setup and area as L4

In L0 the worst setup path's clock ran through five of the tree builder's BUFx12 delay stages (``delaybuf_34`` to
``_38``, 129.5 ps at SS) below the tree's second level: the tree builder balanced the registers' branch against the
slices' pins with the views' 217.7 ps of insertion. In L1 the ungated tree alone took 437 ps, with a BUFx12 delay
stage and two wire buffers (143.8 ps) between the port and the registers' tree's root, for the same reason. With the
pins off the tree, the tree stage's register mean fell by 100.6 ps (L3 against L0), and the functional hold cells
across groups rose from 596 (trial 18c) to 1,524 with the wider spread of the groups' means, for 4,533 hold cells
in all against trial 18c's 4,101 and run 17's 14,529.

The slices' chains now start from the port's net, whose wire buffers the registers' tree shares, and each round of
the trim legalizes the chain's stacked stages again; one round moved a slice by up to 6 ps with no change of its
own (L6, ``u_slice3`` from +4.8 to +10.9 ps while a stage was swapped to the fast master). The trim's final error is
held within half a stage, not within its 3 ps tolerance.

Slice tree attempt 3: clustering
--------------------------------

The slice's tree stage of f40edd9 on the placement of release run 18 (``3_place.odb`` of the run's own slice), 3
threads, against that run's own tree stage (4 threads; its log):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - at the tree's end (SS, placement parasitics)
   * - run 18's own
     - clusters of at most 20 registers within 40 um
     - 153 clones; gated groups aimed at 289.4 ps, means 275.6 to 299.7 ps; 858 hold cells; setup +20.9 ps; 51.83%
   * - S1
     - clusters within 60 um
     - 142 clones; target 290.0 ps, means 279.2 to 303.1 ps; 861 hold cells; setup +15.1 ps; 51.80%
   * - S2
     - clusters of at most 30 registers
     - 120 clones; target 288.6 ps, means 273.8 to 307.8 ps; 877 hold cells; setup +10.5 ps; 51.71%

Neither moved the target by more than 1 ps: the tree builder clusters the clones again and builds the same three
stages to them (``clkbuf_0_gated_clk``, a second-level BUFx12 with 16 loads, a leaf BUFx8 with four clones), so
fewer, larger clones do not take a stage out. The worst setup path's clock at the tree stage of run 18 (SS,
placement parasitics, the SDC's input drive at the port): the port's net 82.1 ps (slew 158.7 ps over its 24.1 fF to
the root gate at the core's centre and the ungated branch's delay chain), the root gate 35.7 ps, the three stages
39.0, 52.0 and 49.6 ps, the clone 44.1 ps. The views time the pin with an ideal edge, so moving the root gate to the
pin would shorten the top's side (a smaller load on its BUFx12) and lengthen the view's figure (the gate would drive
the long wire); it was not tried. Taking out one of the three stages needs a tree that drives the clones from the
second level, which the tree builder does not build; it was not tried.

Top tree trial L7: the advance passes held to the long-wire bound
----------------------------------------------------------------

Run 18's top failed sign-off's slew limit on four clock-gate clock pins (320.6 to 327.4 ps at SS against 320 ps),
all on ``clknet_1_0_0_clk_core``, a level-1 tree net on which the eight advance passes had put 27 gate and
delay-buffer inputs (111.8 fF, up to 113 um from its BUFx12). L7 is the tree stage of f40edd9 on run 18's own
placement and slice views, with the advance passes moving a gate only to a net whose driver stands within the
long-leaf bound of 45 um (``clock_max_wire_um``), as the long-leaf taps do: 15, 2, 2, 3 and 2 gates moved over five
passes, then none; the gated groups' means spread from 384.4 to 478.9 ps against the target of 399.2 ps (run 18's
own tree stage: 384.6 to 431.0 ps); 4,356 hold cells (run 18: 4,849), setup +25.0 ps, 85.97%. A group 80 ps late
is no fix, so the change was not taken; the late gates need their own wire buffered or the gate itself moved
towards the upper driver.

Left for the next attempts
--------------------------

- The top's register insertion: top tree attempt 3 took the slices off the tree while it is built (433.4 ps at the
  tree stage on run 17's placement, against the aim of 450 ps); the whole run of release 1.1 gives the routed figure.
  The clones of top tree trials C1 to C5 and L1 did not converge.
- The slice's insertion (217.7 ps against 200 ps in trial 18f): the root gate still takes 46 ps with the port's long
  wire at its input, and the gates' feed tree three stages, which clustering does not change (slice tree attempt 3).
- Power (-0.3% in the slice, -2.3% at the top against the aim of -10%): the registers' own clock pins and the clock
  network are most of what is left; the clones could be smaller gates where slew allows (ICGx4 of 16 registers gave
  39.7 ps at the tree stage in T6).
- The slices' trim at the top is held within half a stage (8 ps) by the legalization between its rounds.

