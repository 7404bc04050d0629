Runs
====

Every run is at full size, at 1.176 ns, at the SS corner with 5% OCV on cells and nets, 10% on the typical-only
macros and 35 ps of setup uncertainty, on 4 threads (routing on 8 from run 5). Slack is in ps, areas are standard-cell areas in um2 (macros
excluded), and utilization counts cells, taps and macros over the core. "RTL" names the commit whose sources the run
synthesized. Hold is reported once the clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - utilization
   * - 1
     - slice
     - first complete RTL, before ecf1bd2
     - detailed placement
     - -31.3
     - -88.7
     -
     -
     -
     - 3,876
     - 51.6%
   * - 2
     - slice
     - ecf1bd2 (PUQ_DEPTH 8)
     - detailed placement
     - +93.8
     - 0
     -
     -
     -
     - 3,802
     - 51.9%
   * - 2
     - slice
     - ecf1bd2
     - clock tree, hold repaired
     - +8.4
     - 0
     - +10
     -
     -
     - 4,308
     - 55.8%
   * - 2
     - slice
     - ecf1bd2
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     -
   * - 2
     - slice
     - ecf1bd2
     - extracted after route
     - +199
     - 0
     - -40
     - 0
     - 0
     -
     -
   * - 2
     - slice
     - ecf1bd2
     - sign-off (timing, layout, decks)
     - +42.0
     - 0
     - -0.35 (FF)
     - 0
     - 12,194
     - 4,250
     - 55.8%
   * - 4
     - slice
     - 3c0c506 (PUQ_DEPTH 5, storage decoded)
     - detailed placement
     - +114.1
     - 0
     -
     -
     -
     - 3,500
     - 51.7%
   * - 4
     - slice
     - 3c0c506
     - clock tree, hold repaired
     - +15.1
     - 0
     - -20.6 at ``rst_n``
     -
     -
     - 3,958
     - 55.3%
   * - 4
     - slice
     - 3c0c506, scan enable buffered
     - detailed route, extracted by the flow
     - +183.8
     - 0
     - -56.6
     - 0
     - 0
     -
     - 55.8%
   * - 5
     - slice
     - 3c0c506, macro clocks ahead, dense macro straps
     - clock tree, hold repaired
     - -11.6
     - -13.2
     - -16.0 at ``rst_n`` (estimate)
     -
     -
     - 3,919
     - 55.0%
   * - 5
     - slice
     - 3c0c506
     - global route
     - +17.8
     - 0
     - met
     - 0
     -
     - 3,931
     - 55.1%
   * - 5
     - slice
     - 3c0c506
     - detailed route, extracted (5_route.spef)
     - +35.6
     - 0
     - -1.6
     - 0
     - 0
     - 3,931
     - 55.1%
   * - 5
     - slice
     - 3c0c506
     - sign-off, whole run (SIGNOFF OPEN, mutants)
     - +29.2
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 3,865
     - 55.1%
   * - 5
     - slice
     - 3c0c506, ECO trial at a 10 ps hold margin
     - ECO, detailed route, extracted
     - +35.0
     - 0
     - +8.0 (FF)
     -
     - 0
     - 3,938
     - 55.2%
   * - 5
     - slice
     - 3c0c506, ECO trial
     - sign-off, nine layout and timing checks (SIGNOFF PARTIAL)
     - +28.4
     - 0
     - +8.0
     -
     - 0 (36 of 143 windows)
     - 3,871
     - 55.2%
   * - 3
     - top
     - 3a384d0 (queues 4 and 2)
     - detailed placement
     - +74.4
     - 0
     -
     -
     -
     - 7,634
     - 87.0%
   * - 3
     - top
     - 3a384d0
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     -
   * - 6
     - top
     - 3c0c506, routability-driven placement, balanced tree
     - detailed placement
     - +91.0
     - 0
     -
     -
     -
     - 7,739
     - 86.8%
   * - 6
     - top
     - 3c0c506
     - clock tree, hold repaired (7,576 hold cells)
     - -6.2
     - -11.6
     - met (estimate)
     -
     -
     - 8,898
     - 88.4%
   * - 6
     - top
     - 3c0c506
     - global route, repaired
     - +10.7
     - 0
     - met
     - 0
     -
     -
     -
   * - 7
     - top
     - 3c0c506, as run 6, router bounded at 20 passes
     - detailed route (stopped at 20 passes)
     -
     -
     -
     - 0
     - 350 markers
     - 8,951
     - 88.5%
   * - 7
     - top
     - 3c0c506
     - sign-off, routed GDS
     - -77.9
     - -5,364
     - -4.9
     - 0
     - 350 markers, 38 shorts
     -
     -
   * - 8
     - top
     - 3c0c506, corrected slice views, tables 6 um east
     - clock tree
     - +8.9
     - 0
     -
     -
     -
     - 8,988
     - 88.5%
   * - 8
     - top
     - 3c0c506
     - global route (stopped, not converging)
     -
     -
     -
     - not removed after over 100 extra iterations
     -
     -
     -
   * - 9
     - slice
     - 3c0c506, outline from the routed area, hold 16 ps functional / 10 ps shift
     - clock tree, hold repaired
     - +15.0
     - 0
     -
     -
     -
     - 3,937
     - 51.8%
   * - 9
     - slice
     - 3c0c506
     - global route and repair
     - +15.2
     - 0
     -
     - 0
     -
     - 3,951
     - 52.0%
   * - 9
     - slice
     - 3c0c506
     - sign-off, routed GDS (SIGNOFF OPEN, mutants only)
     - +45.0
     - 0
     - +6.1
     - 0
     - 0
     - 3,951
     - 51.95%
   * - 10a
     - top
     - 3c0c506, spine 68 um, no input port buffers, strip blockage of 55% and of 85%, old slice abstract
     - detailed placement (failed, DPL-0036 on 57 and 521 cells)
     - +70.4
     - 0
     -
     -
     -
     -
     -
   * - 10b
     - top
     - 3c0c506, as 10a without the blockage, old slice abstract
     - global route and repair
     - +26.8
     - 0
     -
     - 0 after 2 extra iterations
     -
     -
     -
   * - 10
     - top
     - 3c0c506, flow at 36b19b7: spine 68 um, no input port buffers, M8/M9 2.0 um at 7.2 um, setup margin 25 ps, no pass bound
     - global route and repair
     - +25.1
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 8,975
     - 86.5%
   * - 10
     - top
     - 3c0c506
     - detailed route (8 passes)
     -
     -
     -
     - 0
     - 0 markers
     -
     -
   * - 10
     - top
     - 3c0c506
     - sign-off, routed GDS (SIGNOFF FAIL: slack, electrical, clocks, IR, levels)
     - -7.2
     - -13.6
     - -20.4
     - 0
     - 0 markers, clean DRC and LVS
     - 8,845
     -
   * - 11
     - slice
     - 3c0c506, flow at f72a630 (run 9's settings, ECO stage)
     - ECO, detailed route, extracted
     - +45.1
     - 0
     - +8.8
     -
     - 0 markers
     - 3,957
     - 52.0%
   * - 11
     - slice
     - 3c0c506
     - sign-off, routed GDS (SIGNOFF OPEN, mutants only)
     - +45.1
     - 0
     - +8.8
     - 0
     - 0
     - 3,957
     - 52.00%
   * - 11
     - top
     - 3c0c506, flow at b0d5be1 and 5a504f9: input buffers at logic, gates moved up the tree, port registers and
       slices balanced, input hold at 35 ps, second global route after repair
     - global route and repair
     - +4.9
     - 0
     - +10.0
     - 0 after 2 extra iterations, 0 after repair
     -
     - 9,105
     - 86.7%
   * - 11
     - top
     - 3c0c506
     - detailed route (8 passes), extracted
     - -6.8
     - -28.9
     - -0.4
     - 0
     - 0 markers
     - 9,105
     - 86.7%
   * - 11
     - top
     - 3c0c506, routed database without the ECO (stopped), final written at 7a6be95
     - sign-off, routed GDS (SIGNOFF FAIL: slack, electrical, clocks, levels)
     - -6.8
     - -28.9
     - -0.4
     - 0
     - see run11
     - 9,105
     - 86.7%
   * - 12
     - slice
     - 3c0c506, clean checkout at 40e6a48 and cff441e (``make signoff``)
     - ECO, detailed route, extracted
     - +44.6
     - 0
     - +9.7
     -
     - 0 markers
     - 3,888
     - 52.0%
   * - 12
     - slice
     - 3c0c506
     - sign-off, routed GDS (SIGNOFF OPEN, mutants only)
     - +44.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,888
     - 52.00%
   * - 12
     - top
     - 3c0c506, flow at cff441e: port registers as sign-off counts them, slices balanced last and aimed 5 ps early,
       fanout 32, hold at 15 ps, Vt swaps after the second global route
     - global route and repair
     - +25.8
     - 0
     - +15.0
     - 0 after 2 extra iterations, 0 after repair
     -
     - 9,262
     - 86.9%
   * - 12
     - top
     - 3c0c506
     - detailed route (8 passes), extracted
     - -10.8
     - -49.3
     - +7.6
     - 0
     - 0 markers
     - 9,262
     - 86.9%
   * - 12
     - top
     - 3c0c506, ECO at 241651b (6 Vt swaps, routes kept)
     - sign-off, routed GDS (SIGNOFF FAIL: slack and record on bookkeeping; electrical, clocks, levels open)
     - +2.2
     - 0
     - +7.6
     - 0
     - 0
     - 9,131
     - 86.9%
   * - 13
     - slice
     - 3c0c506, clean checkout at 6721cf5 and 0b49c44 (``make signoff``), the slice's flow as in run 12
     - sign-off, routed GDS (SIGNOFF OPEN, mutants only)
     - +44.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,888
     - 52.00%
   * - 13
     - top
     - 3c0c506, flow at 0b49c44: a BUFx12 on each slice's clock pin, slew margin 50%
     - global route and repair
     - +25.1
     - 0
     -
     - 0 after 2 extra iterations, 0 after repair
     -
     - 9,421
     - 87.1%
   * - 13
     - top
     - 3c0c506
     - detailed route (8 passes), extracted; the ECO changed nothing
     - +2.6
     - 0
     - +0.9
     - 0
     - 0 markers
     - 9,421
     - 87.1%
   * - 13
     - top
     - 3c0c506
     - sign-off, routed GDS (SIGNOFF OPEN: clocks, levels)
     - +2.6
     - 0
     - +0.9
     - 0
     - 0
     - 9,291
     - 87.1%
   * - 14
     - slice
     - 3c0c506, clean checkout at 73096e9 and d74c9e4 (``make signoff``), rebuilt from the tree stage's new order
     - sign-off ``--release`` on the final database (SIGNOFF FAIL, mutants only)
     - +45.1
     - 0
     - +8.8
     - 0
     - 0
     - 3,888
     - 52.00%
   * - 14
     - top
     - 3c0c506, flow at d74c9e4: port registers balanced after the scan reorder, slices aimed 14 ps early
     - global route and repair
     - +26.9
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 9,472
     - 87.2%
   * - 14
     - top
     - 3c0c506
     - detailed route (8 passes), extracted; the ECO's incremental route stopped twice on DRT-1231, and its third round was stopped as not converging (866 markers after two passes)
     - +32.3
     - 0
     - -3.6
     - 0
     - 0 markers
     - 9,472
     - 87.2%
   * - 14
     - top
     - 3c0c506
     - trial: the routed database taken as the ECO's output by hand, final stage, ``signoff run --only clocks,slack`` (SIGNOFF FAIL: hold at 2 scan inputs; clocks pass but for its pending row)
     - +32.3
     - 0
     - -3.6
     - 0
     - 0
     - 9,472
     - 87.2%
   * - 15
     - slice
     - 3c0c506, clean checkout at bc50226 (``make signoff``)
     - sign-off ``--release`` on the final database (SIGNOFF FAIL, mutants only)
     - +44.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,888
     - 52.0%
   * - 15
     - top
     - 3c0c506, flow at bc50226: scan-hop hold pass of d176862 (it held 14 scan inputs)
     - global route and repair
     - +25.4
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 9,422
     - 87.1%
   * - 15
     - top
     - 3c0c506
     - detailed route (8 passes), extracted; the ECO repaired a clock-gate enable at +28.5 ps and its incremental route went over the whole top; the run was stopped there
     - +20.0
     - 0
     - +6.1
     - 0
     - 0 markers
     - 9,291
     - 87.1%
   * - 15
     - top
     - 3c0c506
     - trial: the routed database taken as the ECO's output by hand, final stage, whole ``signoff run`` (SIGNOFF OPEN, 28 passed, ``levels`` open) and ``make -k own-checks`` (clock levels fail at ``u_slice0``, +20.2 ps)
     - +20.0
     - 0
     - +6.1
     - 0
     - 0
     - 9,291
     - 87.1%
   * - 15
     - top
     - 3c0c506, flow at 7b79b95 (scan-hop pass fixed), on run 15's placement
     - trial: tree stage and global route only
     - +31.2
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 9,944
     - 87.8%
   * - 16
     - top
     - 3c0c506, flow at 789dc07 (the slices' clock trim) with the offset at -14 ps, on run 15's placement
     - trial: tree stage and global route only; the slices' pins 4.4 ps apart at the tree stage's end (11.8 ps in run 15)
     - +31.9
     - 0
     -
     - 0 after 3 extra iterations
     -
     - 9,935
     - 87.8%
   * - 16
     - slice
     - 3c0c506, clean checkout at 789dc07 (``make signoff``)
     - sign-off on the final database, beside the top's build (SIGNOFF OPEN, mutants only)
     - +44.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,888
     - 52.0%
   * - 16
     - top
     - 3c0c506, flow at 789dc07: the slices' clock trim, the fixed scan-hop pass (5,004 buffers)
     - global route and repair
     - +32.9
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 9,917
     - 87.8%
   * - 16
     - top
     - 3c0c506
     - detailed route (8 passes), extracted; the ECO changed no cell and passed the routed top on
     - +26.8
     - 0
     - +7.4
     - 0
     - 0 markers
     - 9,787
     - 87.7%
   * - 16
     - top
     - 3c0c506
     - sign-off on the final database (SIGNOFF FAIL: port skew 61.0 ps at SS at one register, and ``record`` against run 13's figures; ``levels`` open) and the own checks beside it (all pass: scan shift, four-state, SLVT share, flat timing, clock levels, utilization, power ratio, latency)
     - +26.8
     - 0
     - +7.4
     - 0
     - 0
     - 9,787
     - 87.7%
   * - 17
     - top
     - 3c0c506, flow at fb4fb7b (the long-leaf taps), on run 16's placement
     - trial: tree stage and global route only; the latest port register 34.0 ps after the clock mean at the tree stage's end (57.0 ps in run 16)
     - +26.9
     - 0
     -
     - 0 after 2 extra iterations
     -
     - 9,942
     - 87.8%
   * - 17
     - slice
     - 3c0c506, clean checkout at fb4fb7b (``make signoff``), the same as run 16
     - sign-off on the final database, beside the top's build (SIGNOFF OPEN, mutants only)
     - +44.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,888
     - 52.0%
   * - 17
     - top
     - 3c0c506, flow at fb4fb7b
     - detailed route (8 passes), extracted; the ECO changed no cell and passed the routed top on
     - +12.5
     - 0
     - +7.4
     - 0
     - 0 markers
     - 9,812
     - 87.8%
   * - 17
     - top
     - 3c0c506
     - sign-off on the final database (SIGNOFF FAIL on the stale pending row ``fpr_top:clocks`` alone, every item passing, port skew 37.3 ps at SS; ``levels`` open) and the own checks beside it (all pass)
     - +12.5
     - 0
     - +7.4
     - 0
     - 0
     - 9,812
     - 87.8%
   * - 17
     - top
     - 3c0c506, sign-off at 73ea040 (the stale row removed) on the same databases
     - sign-off on the final database (SIGNOFF OPEN, 28 passed, ``levels`` open)
     - +12.5
     - 0
     - +7.4
     - 0
     - 0
     - 9,812
     - 87.8%
   * - 18a
     - slice
     - 3c0c506, working tree before d5648a0 (the clones without the span, ICGx4 root gate, run 5's outline)
     - trial: the whole flow with the ECO in the route stage's session (8 cells, 0 markers); sign-off: 26 passed, record failed on the moved figures, mutants open
     - +48.9
     - 0
     - +10.2
     - 0
     - 0
     - 3,612
     - 49.9%
   * - 18b
     - top
     - 3c0c506, working tree before d5648a0, on run 17's placement and slice views
     - trial: tree stage (4,334 hold cells), global and detailed route (0 markers at the 36th pass); the ECO's routing in the session killed when the machine's memory ran out
     - +26.5 (global route)
     - 0
     - +5.3 (extracted)
     - 0
     - 0
     - 8,859
     - 86.4%
   * - 18c
     - top
     - 3c0c506, d5648a0's top flow, on run 17's placement with trial 18a's slice views
     - trial: tree stage (4,101 hold cells, gated groups aimed at 539.8 ps) and global route
     - +25.5
     - 0
     -
     - 0
     -
     - 8,829
     - 86.4%
   * - 18d
     - top
     - 3c0c506, d5648a0's top flow, trial 18c's global route, with trial 18a's slice
     - trial: detailed route (0 markers at the 8th pass) and the ECO in its session (16 hold buffers, 32 nets, 0 markers; its constraints read with ideal clocks, see the record); sign-off of timing, clocks, electrical, IR, routing, DRC and LVS: 7 passed
     - +20.5
     - 0
     - +4.9
     - 0
     - 0 markers
     - 8,831
     - 86.4%
   * - 18e
     - slice
     - 3c0c506, d5648a0 with an ICGx4 root gate (the outline derived again)
     - trial: the whole flow; sign-off: 24 passed, electrical (clone SE slew), IR (VSS 1.087%) and record failed, mutants open
     - +17.3
     - 0
     - +10.2
     - 0
     - 0
     - 3,621
     - 51.8%
   * - 18f
     - slice
     - 3c0c506, flow of 5429cb5
     - trial: the whole flow (ECO: 5 cells, 0 markers); sign-off: 26 passed, record failed on the moved figures, mutants open; scan shift and power ratio pass
     - +31.3
     - 0
     - +10.2
     - 0
     - 0
     - 3,627
     - 51.8%
   * - 18
     - slice
     - 3c0c506, flow at f40edd9 (release 1.1)
     - detailed route (7 passes), extracted; the ECO in the route stage's session: 5 cells, 10 nets, 0 markers
     - +31.3
     - 0
     - +10.2
     - 0
     - 0 markers
     - 3,627
     - 51.8%
   * - 18
     - slice
     - 3c0c506
     - sign-off (SIGNOFF OPEN, 26 passed, mutants and record open); ``--record`` (20 figures written); ``--release`` at 4fa3ce5 (SIGNOFF FAIL, 27 passed, record passed, mutants failed)
     - +31.3
     - 0
     - +10.2
     - 0
     - 0
     - 3,627
     - 51.8%
   * - 18
     - top
     - 3c0c506, flow at f40edd9 (release 1.1)
     - detailed route (8 passes), extracted; the ECO in the route stage's session: 57 hold buffers, 114 nets, 0 markers
     - +19.5
     - 0
     - +9.8
     - 0
     - 0 markers
     - 8,956
     - 86.3%
   * - 18
     - top
     - 3c0c506
     - sign-off (SIGNOFF FAIL, 26 passed, electrical failed on 5 pins over the slew limit, levels and record open); own checks (clock levels failed, u_slice3 -15.4 ps at SS; the rest pass); ``--record`` (figures written); ``--release`` at 1a9d0b3 (SIGNOFF FAIL, 27 passed, record passed, electrical and levels failed)
     - +15.3
     - 0
     - +9.8
     - 0
     - 0
     - 8,828
     - 86.3%
   * - 19
     - slice
     - 3c0c506, flow at 0219a6f
     - as run 18 in every report; sign-off (SIGNOFF OPEN, 27 passed, mutants open); ``--release`` (SIGNOFF FAIL, mutants failed)
     - +31.3
     - 0
     - +10.2
     - 0
     - 0
     - 3,627
     - 51.8%
   * - 19
     - top
     - 3c0c506, flow at 0219a6f
     - detailed route (9 passes to 0 markers), extracted (setup +5.5, hold +6.6); the ECO's repair_design stopped on RSZ-0074
     - +5.5 (extracted)
     - 0
     - +6.6
     - 0
     - 0 markers
     -
     -
   * - 20
     - slice
     - 4f431d7 (recent-way bits), flow at 4f431d7
     - GDS and views; sign-off at 134d62d: SIGNOFF OPEN, 25 passed, mutants (25 of 30) and electrical (12 pins over the slew limit) open; ``--record`` (figures written)
     - +24.7
     - 0
     - +10.1
     - 0
     - 0
     - 3,906
     - 51.4%
   * - 20
     - top
     - 4f431d7, flow at 4f431d7
     - GDS; the targeted slew repair in the route stage's session (2 nets, 84 cells, 0 markers); sign-off at 134d62d: SIGNOFF OPEN, 26 passed, clocks (port skew 78.7 ps at SS, clock slew 90.8 ps at TT) and levels open; ``--record`` (figures written); own checks pass
     - +15.7
     - 0
     - +9.7
     - 0
     - 0
     - 8,800
     - 86.4%
   * - 21
     - slice
     - 4f431d7, flow at c852d82
     - GDS and views; the tree stage's enable-net slew repair (4 nets); sign-off at c4c414f: SIGNOFF OPEN, 26 passed, mutants (25 of 30) open, no pin over the slew limit; ``--record`` (figures written)
     - +27.2
     - 0
     - +10.0
     - 0
     - 0
     - 3,906
     - 51.4%
   * - 21
     - top
     - 4f431d7, flow at c852d82
     - GDS; port-register chains by cluster (18 chains); ECO in the route stage's session (1 slew net, 17 hold buffers, 0 markers); sign-off at 94b990e: SIGNOFF OPEN, 27 passed, levels open; port skew 23.5 ps at SS, clock slew 33.8 ps at TT; ``--record`` (figures written); own checks pass
     - +5.5
     - 0
     - +8.6
     - 0
     - 0
     - 8,821
     - 86.4%

The top's utilization counts the four slices as macros over the whole core. Its slack is against the slice's views
from run 2's placement, with ideal clocks, so it is an estimate until the views come from the routed slice.

Records
-------

.. toctree::

   slice_first_placement
   queue_depths
   slice_tree_scan_order
   top_first_placement
   slice_first_route
   slice_trial_signoff
   slice_current_route
   slice_storage_decode
   slice_macro_clocks
   top_clock_balance
   top_route
   top_final
   top_power_ratio
   top_latency_netlist
   closure
   eco_trial
   run11
   run12
   run13
   run14
   run15
   run15_trials/README
   run16
   run16_trials/README
   run17
   run17_trials/README
   run18
   run18_trials/README
   run19
   run19_trials/README
   run20
   run20_trials/README
   run21
   run21_trials/README

The pictures ``fpr_slice_place.png`` and ``fpr_top_place.png`` were drawn by an earlier ``scripts/picture.py`` from
the DEF of runs 2 and 3 after placement. ``fpr_slice_run9_final.png`` and ``fpr_top_run10_final.png`` are drawn by
``make pictures`` from the routed DEF of runs 9 and 10. ``fpr_slice_place_worst_path.txt`` and ``fpr_top_place_worst_path.txt`` are the first
path of each level's placement timing report, copied unchanged. ``fpr_slice_run9_worst_setup.txt``,
``fpr_slice_run9_worst_hold.txt``, ``fpr_top_run10_worst_setup.txt`` and ``fpr_top_run10_worst_hold.txt`` are the worst
paths of each level's last sign-off run (func, setup at SS, hold at FF), copied unchanged from its timing reports, and
``fpr_slice_run9_read_cycle_path.txt`` is written by ``make read-cycle-path``.

Congestion maps
---------------

Global routing in slice run 9 and top run 10 ended without overflow, so the router wrote no congestion report.
``fpr_slice_run9_congestion.png`` and ``fpr_top_run10_congestion.png`` are drawn instead by ``make congestion-map``
from the guides in the database that each run wrote after repair at global route (``5_grt.odb``). For each GCell and
layer, ``scripts/congestion_map`` counts the nets whose guides cross the GCell's boundaries in the layer's preferred
direction, takes the busier boundary and divides it by the tracks that run free across the GCell. A track is not free
where an obstruction or pin of a macro or slice abstract, or a supply wire, touches it inside the GCell. Guides that
stay in one GCell (vias and pin access) are not counted. The per-layer totals of crossings are within 6% of the demand
in the router's final table for the same run. Each GCell of the picture shows its highest layer.

.. list-table::
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - slice run 9, 99th percentile
     - 69%
     - 77%
     - 60%
     - 58%
     - 45%
     -
   * - slice run 9, highest
     - 200%
     - 150%
     - 100%
     - 77%
     - 70%
     -
   * - slice run 9, highest in GCells that keep 90% of their tracks
     - 75%
     - 77%
     - 77%
     - 77%
     - 70%
     -
   * - top run 10, 99th percentile
     - 79%
     - 83%
     - 77%
     - 75%
     - 79%
     - 23%
   * - top run 10, highest
     - 300%
     - 175%
     - 114%
     - 200%
     - 200%
     - 57%
   * - top run 10, highest in GCells that keep 90% of their tracks
     - 87%
     - 83%
     - 85%
     - 85%
     - 86%
     - 57%

The highest ratios, and every ratio over 100% (3 in the slice and 8 at the top, counted per layer), lie in GCells that
a macro, a slice or the end of a supply strap partly covers, which keep 1 to 7 free tracks. In GCells that keep at
least 90% of their layer's usual tracks the highest ratio is 77% in the slice and 87% at the top, which is about the
capacity that the router used after its layer adjustment (0.25 in the slice, 0.15 at the top). At the top the busiest
GCells are in the spine's centre between the slices' inner corners, along both spine edges at the slices' ports (most
on the south edge), in the channel between the south slices, and in a block east of the centre. The ingress strip west
of the rule tables is lighter than the spine's centre. In the slice the gaps between facing table macros and the port
cluster at the spine edge are the busiest.

The map leaves out the router's layer adjustment, any spacing rule around obstructions, vias (including the supply via
stacks) and standard-cell pins. GCells in which guides cross a boundary but no track is free, mostly pin access to the
macros' M4 pins and the slices' M5 pins (at most 439 GCells on one layer), are left out of the ratios.
