Run 12: clean rebuild by make signoff, top clock and repair fixes
==================================================================

Run 12 began as the first ``make signoff`` from a clean checkout, and both levels were built from nothing in it. The
top's ECO stage was then changed twice before the top's final database was written, so run 12 is not a single clean
run (see below). The top takes the fixes that run 11's sign-off asked for. Both levels synthesize the RTL of commit
3c0c506.

The run began in a clean clone at commit 40e6a48. While the slice was in its route stage, the checkout moved to
cff441e, which changes only ``flow/fpr_top/``, ``scripts/flat_timing`` and ``doc/``. None of those files is an input
of a slice stage, so the slice's stamps are those that a checkout of cff441e computes, and the top was built entirely
at cff441e. Routing used 8 threads and every other stage 4.

Top settings
------------

Each change answers a miss of run 11:

- Port registers are those that sign-off counts: every register in an input port's fanout and every register in an
  output port's fanin. Run 11 took only the worst path to each output, so the return crossbar's ``head_dest``
  registers, 116 ps before the mean at the tree, were never delayed and set the port skew of 114 ps.
- Late gated groups move up the tree at most four times instead of twice. Run 11 left 13 gates late after the
  second pass, with group means up to 746.8 ps against a target of 659.5 ps.
- The slices' clock pins are balanced last, with the constraints read again as after the tree, against the mean of
  ``clk_core``'s registers alone, and aimed 5 ps early. Run 11 aimed them before the macro clocks and against a mean
  that held the register port's registers, so the aim of -10 ps became about -19 ps at the tree. From the tree to
  run 11's routed top the slices moved about 9 ps later at SS and 2 ps at FF.
- Fanout is bounded at 32 for repair, in the flow's session only (the sign-off SDC has no fanout limit). Run 11's
  second global route took a net of 73 loads to 0.434 ns of slew.
- The reset inputs get buffers (run 11 left them out with the clock pins).
- Hold is repaired to 15 ps instead of 10 ps, because run 11's routed top read -0.4 ps at FF.
- After the second global route, setup is repaired once more by Vt swaps alone, which keep every footprint and pin,
  so no route changes. In run 11 the second global route took setup from +27.7 ps to +4.9 ps.
- The ECO stage passes the routed database on unchanged when its repair changes nothing, and the top's ECO margins
  are 0 ps for hold and 10 ps for input hold. A change at the top costs a detailed-routing pass over the whole block
  (about 19 minutes each in run 11).

A first tree of these settings at 40e6a48, on slice run 11's views, aimed the slices before the macro clocks and
against the mixed mean, and ended with the slices' registers 13 to 18 ps before the mean. The slice balancing was
moved (cff441e) and that build was stopped during detailed routing, because a second routing run beside it would
have exceeded the machine's memory.

Slice, run 12
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - ECO: worst hold before, cells, nets
     - 3.6 ps, 82 cells, 164 nets
     - 3.7 ps, 74 cells, 148 nets (one pin released once for DRT-1231)
   * - setup / hold at sign-off (ps)
     - +45.1 / +8.8
     - +44.6 / +9.7
   * - IR drop, worst rail (estimate)
     - 0.93%
     - 0.93%
   * - utilization (sign-off figure)
     - 52.00%
     - 52.00%
   * - mutants
     - 24 of 30
     - 24 of 30
   * - insertion delay at SS from the clock pin (view)
     - 327.6 ps
     - 327.1 ps

The rebuilt slice does not repeat run 11 exactly. The logs agree through the tree, and the route stage's first setup
repair ends at +15.254 ps against run 11's +15.237 ps, after which the hold repair and everything later differ
slightly. Run 11's slice was built at f72a630 with the same route script and settings. The cause was not found.

The slice's sign-off run ended SIGNOFF OPEN with 27 checks passed and only the mutant score open. Its worst paths
are in ``runs/fpr_slice_run12_worst_setup.txt`` and ``runs/fpr_slice_run12_worst_hold.txt``, and its picture is
``runs/fpr_slice_run12_final.png``. A ``--release`` run of the slice on the same database (``signoff run
signoff/fpr_slice.toml --release -j 3``, 23 minutes) ended SIGNOFF FAIL on the mutant score alone, as it must while
that row is open.

Top, run 12
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - port registers delayed at the tree
     - 18 (of 1,275 found)
     - 16 (of 1,276 found)
   * - gated group means after balancing, against the target (ps)
     - 647.0 to 746.8, against 659.5
     - 620.0 to 660.0, against 633.7
   * - slices' registers at the tree, from the mean (ps)
     - -17.7 to -20.9
     - -3.9 to +4.6
   * - hold cells at the tree (functional and shift)
     - 8,254 and 587
     - 9,281 and 449
   * - setup at global route, after the Vt swaps (ps)
     - +4.9
     - +25.8
   * - detailed routing
     - 8 passes, 0 markers
     - 8 passes, 0 markers (30,320, 6,056, 5,444, 308, 19, 7, 7, 0)
   * - route stage
     - 1 h 46 min
     - 1 h 31 min
   * - flow's extraction before the ECO, setup / hold (ps)
     - -6.8 / -0.4
     - -10.8 / +7.6
   * - ECO
     - stopped in detailed routing
     - 6 Vt swaps, routes kept, +5.3 ps of setup, 3.5 minutes

Detailed routing again took more setup than the global routes had shown, 36 ps this time against 12 ps in run 11,
so the ECO stage had to repair setup, which six Vt swaps did. The stage ran three times:

1. Inside ``make signoff`` it marked the swapped cells' 13 nets for routing and began a detailed route over the
   whole block (315 violations at 20% of its first pass, as in run 11). It was stopped after 9 minutes, 2 hours
   53 minutes into the run.
2. At f775686 it compared the cells' footprints (size, pins, and metal and via obstructions, which the kit's L and
   SL masters share) and kept the routes. But the incremental global router that the repair runs under had already
   taken those 13 nets off their detailed routes, and sign-off found them open (routing and LVS, 13 of 60,282 nets).
3. At 241651b it makes swaps alone again on the routed database in a session of its own. This database passed
   sign-off's routing, LVS and DRC checks.

The second and third passes ran with ``make -o`` on the databases that ``make signoff`` had routed (the slice's final
database and views and the top's routed database). The top's sign-off run and ``make -k own-checks``, the steps of
``make signoff`` after its builds, followed the third. The stamps of the routed databases stay those of the clean
build, so a fresh ``make signoff`` at 241651b would route the top again, because ``flow/fpr_top/setup.tcl`` carries
the ECO's new setting.

Sign-off of run 12
~~~~~~~~~~~~~~~~~~

``signoff run signoff/fpr_top.toml`` took 16 minutes and ended SIGNOFF FAIL with 24 checks passed. Both failed checks
failed on bookkeeping: ``slack`` passed in every mode and corner and asked for the pending row to be removed, and
``record`` found the cell area (9,131.5 against 8,844.8 um2) and the hold slack (+7.6 against -20.4 ps) moved from
the recorded figures. The rest:

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12
   * - slack, setup at SS
     - -6.8 ps, 6 endpoints
     - +2.2 ps (``ing3_hdr[136]`` into ``g_ingress[3]``), pass
   * - slack, hold
     - -0.4 ps at FF, 1 endpoint
     - +7.6 ps at FF, +27.0 ps at SS, pass
   * - electrical
     - 94 slew misses up to 0.434 ns; the resets without a buffer
     - 14 slew misses at SS up to 0.344 ns (``_41831_/C2``), 4 at TT and FF; every input that switches has a
       buffer
   * - clocks, port skew at SS / TT / FF (bound 58.8 ps)
     - 114.0 / 82.7 / 66.1 ps
     - 77.9 / 57.9 / 46.2 ps, 5 port registers over at SS (the latest ``g_ingress[0]`` ``out_request[97]`` at
       655.7 ps against a mean of 577.8 ps)
   * - clock insertion at SS (sign-off's mean)
     - 619.1 ps
     - 577.8 ps
   * - IR drop VDD / VSS (estimates)
     - 1.38% / 1.94%
     - 1.33% / 1.59%
   * - routing, DRC, LVS
     - clean
     - clean (DRC on 168 of the die's 840 windows)

The port skew has turned around. The early registers of run 11 are gone, and the five over the bound now lie late,
the latest at ``g_ingress[0]``'s ``out_request[97]``. At the tree the gated groups ended up to 26 ps after their target,
and the cause of the 78 ps at SS was not traced further. The 14 slew misses were not traced to their nets either.
The worst paths are in ``runs/fpr_top_run12_worst_setup.txt`` and ``runs/fpr_top_run12_worst_hold.txt``, and the
picture is ``runs/fpr_top_run12_final.png``.

After the fpr_top:slack row was removed and the electrical and clocks rows rewritten for run 12, a partial run
(``signoff run signoff/fpr_top.toml --only placement,slack --record``, 3 minutes) passed both checks and recorded the
new cell area and slacks in ``runs/signoff.csv``.

A ``--release`` run of the top on the same database (``--release -j 3``, 70 minutes beside the own checks and the
hand-off) ended SIGNOFF FAIL with 25 checks passed and slack, clocks, electrical and levels failed. It read the
pending list before the slack row was removed, so its slack check failed on that row alone.

Own checks of run 12
~~~~~~~~~~~~~~~~~~~~

``make -k own-checks`` on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top (24 chains) and slice (4 chains of 1,239)
     - pass
   * - four-state run
     - pass
   * - SLVT share
     - 1.89% top, 7.76% slice, 5.66% over the block, pass
   * - slice utilization, channels
     - 52.00%, 11.916 um, pass
   * - idle-to-full power ratio (TT, extracted, six-digit reports)
     - slice 3.25% (0.241 / 7.418 mW), top with its slices 8.27% (4.532 / 54.780 mW), pass
   * - latency with both final netlists (``make latency-netlist``)
     - 10 cycles from a random start and from all ones, pass
   * - flat timing
     - func SS setup -7.9 ps (2 endpoints inside the top, +16.0 ps at the slices' ports); hold +27.0 ps at SS and
       +5.5 ps at FF; fail
   * - clock levels (bound 15 ps)
     - slices' register means at SS +16.9, +11.2, +23.9, +19.4 ps from the top's (617.1 ps), at FF -1.3, -4.5,
       +3.9, +1.4 ps (370.9 ps); fail at SS

Flat timing now counts the port budgets from the register nearest the mean with the wires read (6cd63b3), and the
input hold of run 11's flat check (-22.2 ps) is gone. Its two setup misses are input paths,
``ing3_hdr[136]`` and ``ing3_hdr[151]`` into ``g_ingress[3]``, the first of them the top's worst sign-off path at
+2.2 ps. In flat timing the budgets count from the register nearest the mean of the whole block, and with the
slices late (below) that register is later than the top's own reference, which takes about 10 ps from these paths.

The clock levels turned from early to late. The tree balanced each slice on the registers' insertion that its views
write, 327.1 ps at SS, which the slice's own session measures from an ideal edge at its clock pin. In the top the
registers' insertion from the pin reads 343.8 ps at SS and 201.0 ps at FF (against 195.9 ps in the FF view), so the
slices stood about 17 ps later at SS than the tree aimed, and about 5 ps at FF. The pin is driven by the last BUFx2 of
the delay chain (an 84 ps edge at ``u_slice2`` in run 11's timing), which is the likely cause. Measuring the views'
insertion with the top's edge at the pin, or driving the pin with a stronger last stage, would answer it. Neither was
tried in this run.

Hand-off of run 12
~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN="top run 12, slice run 12"`` and ``make handoff-check`` ran in the same clone, beside the
own checks. The views took 30 minutes (the bench activity 20 of them), and the read-back passed::

   insertion SS: clk_core 603.1 ps, clk_reg 127.9 ps
   insertion TT: clk_core 450.0 ps, clk_reg 95.2 ps
   insertion FF: clk_core 364.1 ps, clk_reg 76.7 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff
