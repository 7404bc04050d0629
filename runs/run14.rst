Run 14: clean rebuild with the port registers balanced after the scan reorder
==============================================================================

Run 14 is ``make signoff`` from a clean clone of commit 73096e9, whose checkout moved to d74c9e4 one minute in,
during the slice's synthesis and before any top stage. Both levels synthesize the RTL of commit 3c0c506. It takes
two fixes for the top that run 13's sign-off and own checks asked for (see "After run 13" in the record of run 13):

- The tree stage (``flow/stages/cts.tcl``) balances the port registers after the scan reorder, whose new chain ends
  sign-off counts as port registers (commit e463715). Run 13 left six chain ends 85 to 92 ps early. The stage is an
  input of both levels' tree stamps, so the slice was rebuilt from its tree on, with its own settings unchanged.
- The slices' clock pins are aimed 14 ps ahead of the top's register mean instead of 5 ps (commit d74c9e4,
  ``clock_block_offset_ps`` in ``flow/fpr_top/setup.tcl``). At an aim of 5 ps, run 13's routed top read the slices'
  register means +0.6 to +17.4 ps off the top's at SS (mean +9.7 ps) and -1.0 to +7.6 ps at FF, against 15 ps.
  Centred, the same movement would give about -8 to +8 ps at SS.

Routing used 8 threads and every other stage 4.

Slice, run 14
-------------

The slice was built again from its tree stage, with its own settings unchanged, since the tree stage's file
changed. Its stage times were 2 minutes 33 s for the tree, 32 minutes 51 s for the route stage (8 passes, no marker)
and 20 minutes 12 s for the ECO, and its views were written at 00:29 (UTC), an hour after the start. Its SS view gives
327.6 ps of insertion (327.1 ps in run 13).

``signoff run signoff/fpr_slice.toml --release -j 3 --out ...`` on the slice's final database, started while the
top's ECO ran, took 26 minutes 57 s. It ended SIGNOFF FAIL with 27 checks passed and only the mutant score failed
(24 of 30 against 26, as before). Its ``record`` check passed against ``runs/signoff.csv``. Figures of that run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at SS, hold at FF (ps)
     - +44.6, +9.7
     - +45.1, +8.8
   * - utilization, cell area
     - 52.00%, 3,888.0 um2
     - 52.00% (51.997%), 3,888.1 um2
   * - placed cells
     - 26,213
     - 26,214
   * - IR drop (estimate)
     - 0.93%
     - 0.93%
   * - clock slew at TT, port skew at SS
     - 35.1 ps, 23.4 ps
     - 36.0 ps, 22.9 ps

Top, run 14
-----------

The top's stages began at 00:29 (UTC): placement took 8 minutes 52 s, the tree 11 minutes 2 s and the route stage
1 hour 44 minutes. The top's placement differs from run 13's, since the timing-driven placer
reads the slice's new views, and its tree came out about 30 ps longer at SS (gated groups aimed at 677.1 ps against
647.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - slices' pins after balancing, against the aim (ps)
     - 316.9 to 325.4, against 317.8
     - 336.9 to 342.5, against 340.1
   * - port registers at the tree: early ones, delay buffers, mean (SS)
     - 16 early in 6 leaf nets, 27 buffers, 648.4 ps (before the scan reorder)
     - 22 early in 11 leaf nets, 66 buffers, 680.1 ps (after the scan reorder)
   * - hold cells at the tree (functional and shift)
     - 9,095 and 408
     - 7,149 and 1,354
   * - setup at the tree (ps)
     - +16.2
     - +1.3 (``ing1_valid`` into ``g_ingress[1]``'s ``ready``, behind four input hold cells)
   * - repair on global routes: buffers inserted
     - 913 in 370 nets
     - 941 in 377 nets
   * - setup on the final global routes (ps)
     - +25.1
     - +26.9
   * - detailed routing
     - 8 passes, 0 markers (30,758, 6,619, 5,830, 268, 16, 1, 1, 0)
     - 8 passes, 0 markers (30,611, 6,359, 5,254, 312, 15, 2, 2, 0), 1 hour 30 minutes
   * - flow's extraction before the ECO, setup / hold (ps)
     - +2.6 / +0.9
     - +32.3 / -3.6 (2 endpoints, scan inputs in the steering crossbar)
   * - ECO
     - no cell changed (3 minutes)
     - 2 hold buffers, 4 nets to route again; see below

The ECO stage
~~~~~~~~~~~~~

The flow's extraction of the routed top read two hold misses at FF, both scan hops from ``g_ingress[0]``'s
``out_request`` registers into the steering crossbar's ``entry_data`` scan inputs (-3.6 ps, 5.0 ps in all), with
15 ps held at global route. The ECO inserted 2 hold buffers and released 4 nets. Its incremental detailed route then
went over the whole block, with 302 to 744 markers during its first pass, and stopped with DRT-1231 on a scan-enable
pin of a net that the ECO had not touched: ``u_return_xbar.u_crossbar.queue_data[889]``'s SE in the first round,
after 12 minutes, and ``req_data[398]``'s SE in the second, after 18 minutes. Each round began again from the
incremental global route with those nets' wires destroyed too. The third round's first two passes left 883 and 866
markers, at about 22 minutes a pass, against 30,611 and 6,359 in the route stage's first two passes. The run was
stopped at 04:03 (UTC) as not converging, 4 hours 34 minutes after its start, so run 14 has no final top database, no
sign-off run of the top and no own checks from ``make signoff``.

The database that each round starts from (``5_eco_global.odb``, after the incremental global route) has 4 signal nets
without wires out of 62,031, the 4 that the ECO released, and the routed database ``5_route.odb`` has none. The
first pass's hundreds of markers therefore lie on nets that kept their wires. Two causes fit this and were not
tested: guides that the incremental global route wrote again for nets whose wires then lie off them, and pin access
computed again in a new session with the neighbours' wires already in place, which can leave a scan-enable pin of
an SDFHx1 without an access point once the router rips up its net.

Trial on the routed top before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge the two clock fixes, a copy of run 14's build took ``5_route.odb`` and its extraction as the ECO's output
by hand, and ran the final stage and the GDS step on it. This database is not a release database, since it skips the
ECO and its stamps were not computed. On it:

.. list-table::
   :header-rows: 1

   * - check
     - run 13 (sign-off)
     - run 14 before its ECO (trial)
   * - ``signoff run --only clocks,slack``: port skew at SS / TT / FF (bound 58.8 ps)
     - 85.7 / 60.8 / 46.8 ps, 6 and 2 over
     - 49.5 / 36.5 / 28.4 ps, none over of 1,278 (latest ``g_ingress[0]`` ``out_request[130]``, +49.5 ps at SS)
   * - clock slew at TT (bound 60 ps)
     - 43.3 ps
     - 39.3 ps
   * - setup at SS / hold at FF, TT, SS (ps)
     - +2.6 / +0.9, not listed, +8.2
     - +32.3 / -3.6 (2 endpoints), +7.8, +22.5
   * - ``scripts/clock_levels``, slices' register means from the top's at SS (bound 15 ps)
     - +17.4, +0.6, +8.3, +12.6 ps, fail
     - -5.2, -7.8, -3.8, -12.1 ps, pass
   * - the same at FF
     - +7.6, -1.0, +4.4, +7.2 ps
     - -5.4, -7.4, -3.4, -7.5 ps
   * - ``scripts/flat_timing``, func SS setup / FF hold (at the slices' ports)
     - +2.6 (+28.9) / +0.9 (+12.2) ps, pass
     - +32.3 (+42.7) / -3.6 (+3.4) ps, fail on the same two scan hops

The worst hold path is in ``runs/fpr_top_run14_trial_worst_hold.txt``: the capture register's clock arrives 55.6 ps
after the launch register's at FF (they sit below the clock gates ``_73537_`` and ``_73561_``), and the data has only
the launch register's clock-to-output and a short wire, with 28.0 ps of reconvergence credit. The picture of this
database is ``runs/fpr_top_run14_trial.png``, and that of run 14's final slice ``runs/fpr_slice_run14_final.png``,
both drawn by ``make pictures`` in the trial copy.

The clocks check failed only on its pending row, which a passing check must not have. The ECO's two buffers do not
touch the clock tree, so the clock figures are expected to hold for an ECO database too. That is reasoned, not
measured, and no whole sign-off run has judged them. The slices now sit 3.8 to 12.1 ps early at SS, not late, and
flat timing's hold at the slices' ports fell to +3.4 ps at FF (+12.2 ps in run 13), which slices that launch earlier
would explain; the paths were not traced.

After run 14
------------

The hold repair now holds scan inputs to a margin of their own, 30 ps at the top
(``scan_input_hold_margin_ps``), since a scan hop between two gated groups has no logic to absorb the groups'
movement under detailed routing, and an ECO at the top costs at least one routing pass over the whole block. On run
14's tree-stage database, with placement parasitics, the pass added 24 buffers at 20 scan inputs (14 buffers at 13
at 25 ps), after the other hold passes of that trial had added 312. Those figures are void: the pass as committed kept
only the scan inputs of registers whose names have no brackets (14 of the top's 11,840 in run 15), as the record of
run 15 shows. The change is in ``flow/lib/util.tcl``, which
both levels' stamps from the floorplan on cover, and has not been routed. The ECO's non-convergence on scan-enable
pins that it did not touch stays open: its cause was not found.
