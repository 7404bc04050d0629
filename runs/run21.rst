Run 21: slew repair after the slice's gate copies, and port-register chains by cluster
=====================================================================================

Run 21 is ``make signoff SIGNOFF_RUN="signoff run --record"`` from a clean clone of commit c852d82 into an empty build
folder, begun at 05:24 (UTC). Both levels synthesize the RTL of commit 4f431d7, as in run 20. The flow is that of run
20 with the two changes of c852d82:

- The slice's tree stage repairs the slew of every net that a clock gate's ENA or SE pin loads, once the gate copies
  stand (``flow/fpr_slice/clock.tcl``, 15% margin under the 320 ps limit at placement parasitics), and the slice's ECO
  runs the targeted slew repair on the routed extraction (10% margin, nets of 20 um and more), as the top's does. The
  repair is ``repair_net_slew`` in ``flow/lib/util.tcl``, which the top's ECO calls with its own settings.
- The top's port-register pass (``balance_port_registers`` in ``flow/lib/clock.tcl``) splits each leaf's early
  registers into clusters of at most 6 within 10 um, builds one delay chain for each cluster at its centre, sized from
  the cluster's own earliest register, and takes the last stage off a chain that ends more than the 25 ps window late.

Routing used 8 threads and every other stage 4. The trials that chose these changes, on run 20's placements, are in
``runs/run21_trials/README.rst``.

Slice, run 21
-------------

The slice's stages: synthesis 24 s (23,606 cells), floorplan 11 s, placement 2 minutes 3 s, the tree 3 minutes 31 s,
the route stage with its ECO 43 minutes 40 s, the final stage 52 s, the GDS 3 s and the views 70 s.

- Tree stage: 28 group gates with 143 clones (ICGx5) and 28 test-enable buffers, as in run 20. The enable-net repair
  then buffered four nets, run 20's failing ``_17200_`` among them:

.. code-block:: text

   tree_slew: slew repair on _17207_, 12 loads, buffer at (80.09, 46.70) um
   tree_slew: slew repair on _17200_, 12 loads, buffer at (80.10, 46.13) um
   tree_slew: slew repair on _00040_, 11 loads, buffer at (88.58, 98.24) um
   tree_slew: slew repair on _06369_, 8 loads, buffer at (89.00, 100.46) um
   tree_slew: 4 nets repaired for slew over 272 ps

- Route stage: detailed route 11,164, 1,742, 1,496, 51, 5, 5 and 0 violations. On the extraction, setup +29.3 ps and
  hold +7.7 ps; the ECO's slew repair found no net over 288 ps, the hold repair added 3 buffers, and the ECO's route in
  the route stage's session ended at 0 router markers (46 and 0), in 825 s.
- Final: setup +27.2 ps at SS and hold +10.0 ps at FF at sign-off, cell area 3,836.8 um2 (sign-off), die 127.926 x
  112.32 um (14,368.6 um2).

Sign-off of the slice ran beside the top's build. Its first pass failed ``electrical`` on one item only, the pending row
of run 20's slew miss, which no longer matched a failing item:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 106 s
           fail pending/slew/*: nothing fails under the pending row fpr_slice:electrical:slew/*: remove the row

The row was taken out (c4c414f), the clone moved to that commit (records, documents and the pending list only), and
the slice's sign-off was run again with ``--record`` (06:43 to 07:01):

.. code-block:: text

   SIGNOFF OPEN fpr_slice (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- ``electrical`` passes, 13 of 13: no pin over the 320 ps slew limit in either mode.
- Mutants 25 of 30 against 26, the five survivors read before.
- Setup +27.2 ps at SS, hold +10.0 ps at FF; the table read cycle +430.3 ps at SS
  (``runs/fpr_slice_run21_read_cycle_path.txt``, an estimate: the macros' views are typical only).

Top, run 21
-----------

The top's stages: synthesis 27 s, floorplan 13 s (die 272.106 x 297.0 um, as in run 20), placement 8 minutes 23 s
(setup +82.7 ps, 85.25%), the tree 8 minutes 55 s, the route stage with its ECO 2 hours 27 minutes 15 s, the final
stage 91 s and the GDS 8 s.

- Tree stage: worst gate clock pin 43.1 ps of slew after the advances, 27 delay buffers, group means 390.7 to 433.2 ps.
  The port-register pass found 23 of the 1,277 port registers early by more than the 25 ps window, in 7 leaf nets,
  and built 18 chains of 75 delay buffers, one for each cluster, with one last stage taken off a late chain; a second
  pass found none early:

.. code-block:: text

   port registers: 1277, pass 0, 23 early by more than 25 ps in 7 leaf nets
   port registers: 1277, pass 1, 0 early by more than 25 ps in 0 leaf nets
   port registers: 75 delay buffers in 18 chains, 1 last stages taken off late chains, mean 411.2 ps, earliest 21.5 ps before it, latest 25.1 ps after it

  The slices' trim ended after 4 rounds at +1.9, +0.5, +0.2 and +0.1 ps from its target of 417.4 ps (8 stages swapped
  to SLVT). Setup +27.7 ps, 86.17%.
- Route stage: detailed route 31,805, 6,807, 5,917, 397, 15, 3, 3 and 0 violations (run 20 took 27 passes). Global
  route setup +25.2 ps; extraction setup +5.4 ps, hold +5.9 ps. In the route stage's session the ECO's slew repair
  buffered one net (``input29_test_mode_net``, as in run 20), the hold repair added 17 buffers (32 new or resized
  cells, 64 nets routed again), and the ECO's route ended at 0 markers (320, 15, 11 and 0), in 39 minutes 4 s:

.. code-block:: text

   eco_slew: slew repair on input29_test_mode_net, 4 loads, buffer at (131.70, 77.57) um
   eco_slew: 1 nets repaired for slew over 288 ps
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 32 new or resized cells
   eco: 64 nets to route again
   eco: 0 router markers left

- Final: setup +5.5 ps at SS and hold +8.6 ps at FF, 137,315 instances, cell area 8,821.4 um2, 86.38%.

The layout is in ``runs/fpr_top_run21_final.png``.

The top's first sign-off pass, in ``make signoff`` at c4c414f (``-j 8``, beside the own checks), failed ``clocks`` on
its two pending rows of run 20 only, since no item failed under them:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 718 s
           fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row fpr_top:clocks:port_skew/func/SS/clk_core: remove the row
           fail pending/slew/*: nothing fails under the pending row fpr_top:clocks:slew/*: remove the row
   SIGNOFF FAIL fpr_top (not signed off): 26 passed; failed: clocks; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make signoff`` ended at 09:49:58 with exit status 2 (failed: ``signoff-fpr_slice signoff-fpr_top``, both on stale
pending rows).
The two rows were taken out (94b990e), the clone moved to that commit (the pending list only), and the top's sign-off
was run again with ``--record`` at ``-j 8`` on the same databases (14:35 to 15:15, a later session):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 833 s
   SIGNOFF OPEN fpr_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

- ``clocks`` passes: port skew 23.5 ps at SS (``u_steer_xbar.u_crossbar.g_source[2].entry_data[460]`` at 397.4 ps
  against the mean of 373.8 ps, 0 of 1,277 port registers over), 16.8 ps at TT and 15.7 ps at FF; clock slew 33.8 ps at
  TT (``g_egress[2].u_egress.in_valid``, 0 of 11,840 pins over) in both modes.
- ``levels`` stays open on the slice's result (its mutant score).
- Setup +5.5 ps at SS (``u_slice2/res_valid`` into ``u_return_xbar.u_crossbar.queue_data[735]``,
  ``runs/fpr_top_run21_worst_setup.txt``), hold +8.6 ps at FF (+16.7 ps at TT, +27.8 ps at SS); no pin over the 320 ps
  slew limit (worst 244.6 ps at SS); IR 1.38% on VDD and 1.30% on VSS (estimates); 27 of 30 mutants; the workload
  2.411 Gfps and the latency 10 cycles; DRC, LVS and routing pass (0 shorts, 0 opens, 0 rule violations).

Own checks
----------

The own checks of ``make signoff`` ran beside the top's first sign-off pass on the final databases, and all passed
(``build/logs/own_checks.log`` of the clone):

- Scan shift through the slice's 4 chains and the top's 24 chains.
- SLVT share: 5.77% of the block's 152,446 placed cells (7.51% in a slice, 2.64% in the top), against 32%.
- The four-state run: 256 requests accepted, 256 results returned, no unknown control output after reset.
- Flat timing across both levels: func setup +21.6 ps at SS, hold +8.6 ps at FF (+14.5 ps at the slices' ports); shift
  setup +958.3 ps at SS, hold +8.6 ps at FF.
- Clock levels: the slices' register means from the top's +5.8, +3.7, +0.3 and +0.6 ps at SS, +6.5, +5.0, +5.9 and
  +6.0 ps at FF, against 15 ps; the top's registers 401.1 ps at SS and 243.0 ps at FF, a slice's 215.7 to 215.8 ps at
  SS and 130.9 ps at FF from its clock pin (with the environment's 5% late derate).
- Utilization 51.35% (window 51% to 52%), channels 11.916 um against 12 um.
- Idle-to-full power ratio: slice 2.44% (0.190 / 7.792 mW), top with its slices 7.08% (4.010 / 56.636 mW), against
  15%.
- The latency on the top's final netlist with the slice's in every slice: 10 cycles from random and from all-ones macro
  contents.
- The top's IR feed points against its floorplan, and the top's floorplan and scan rules (pin sides, slice
  orientations, 8 chains against 8, every scan flop on a chain).

``runs/signoff.csv`` holds the slice's figures of its second pass and the top's of its second pass.

Hand-off
--------

``make handoff HANDOFF_RUN="run 21, both levels"`` and ``make handoff-check`` ran in the same clone on the final
databases. The first pass ran beside the top's second sign-off run and stopped before the power view, since that run
had emptied ``build/signoff/fpr_top``; a second pass after it wrote the shift activity and the power view. The steps
took 2,115 s in all (bench activity 465 s, shift activity 1,025 s, each corner's timing and power model 172 to 192 s),
and the read-back passed:

.. code-block:: text

   SHIFT POWER PASS: fpr_top at TT, 1000 shift cycles at 10 ns: standard cells 15.216 mW (internal 9.151, switching 5.791, leakage 0.274), macros 24.563 mW (estimate, typical-only SRAM views), 100.00% of pins annotated
   [handoff] 23 views in build/handoff, listed in build/handoff/manifest.txt
   insertion SS: clk_core 388.4 ps, clk_reg 126.1 ps
   insertion TT: clk_core 291.7 ps, clk_reg 93.4 ps
   insertion FF: clk_core 237.2 ps, clk_reg 75.0 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff

The Liberty views carry 243.4, 255.7 and 276.4 pJ a ``clk_core`` cycle at SS, TT and FF, and 7.69, 5.45 and 5.33 mW
of leakage (estimates: the macros' views are typical only). The integration notes quote these views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - slice pins over the 320 ps slew limit (worst at SS)
     - 12 (329.7 ps)
     - 0 (286.8 ps)
   * - slice setup / hold
     - +24.7 / +10.1 ps
     - +27.2 / +10.0 ps
   * - slice clock slew at TT, port skew at SS
     - 47.1 ps, 16.5 ps
     - 52.7 ps, 16.2 ps
   * - top port skew at SS
     - 78.7 ps (fails)
     - 23.5 ps
   * - top clock slew at TT
     - 90.8 ps (fails)
     - 33.8 ps
   * - top setup / hold
     - +15.7 / +9.7 ps
     - +5.5 / +8.6 ps
   * - flat timing, func setup at SS / hold at FF
     - +16.0 / +4.5 ps
     - +21.6 / +8.6 ps
   * - clock levels, worst slice offset at SS
     - +7.3 ps
     - +5.8 ps
   * - top detailed-routing passes to 0 violations
     - 27
     - 8
   * - top IR drop, VDD / VSS (estimates)
     - 1.33% / 1.30%
     - 1.38% / 1.30%

Not run or unchecked
--------------------

- No ``--release`` run was made for either level.
- The slice's mutant score stays at 25 of 30 against 26, so neither level is signed off.
- The top's setup margin fell from +15.7 to +5.5 ps on a path from a slice's output through the return crossbar; it
  passes, and no trial looked for the cause.
- The in-order check of the replacement rule judges the reference model's replacements, and the RTL is held to the
  model by comparison.
- The reset probe no longer shows a walk that left ways live (design review, row 21).
