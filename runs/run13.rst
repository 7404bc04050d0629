Run 13: clean rebuild with driven slice clock pins and a wider slew margin
==========================================================================

Run 13 is ``make signoff`` from a clean clone of commit 6721cf5. It
takes two fixes for the top that run 12's own checks and sign-off asked for. Both levels synthesize the RTL of commit
3c0c506, and the slice's flow is that of run 12.

Causes found on run 12's databases
----------------------------------

Clock levels
~~~~~~~~~~~~

The slice's registers were 11 to 24 ps late against the top's at SS. The routed slice of run 12 was timed alone with
its extracted parasitics and a given edge at its clock pin:

.. list-table::
   :header-rows: 1

   * - slew at ``clk_core`` (ps)
     - 0
     - 20
     - 40
     - 60
     - 80
     - 100
     - 120
   * - registers' mean insertion at SS (ps)
     - 327.1
     - 332.8
     - 337.2
     - 341.0
     - 343.9
     - 346.9
     - 349.9
   * - registers' mean insertion at FF (ps)
     - 195.9
     - 199.0
     - 201.4
     - 203.4
     - 204.8
     - 206.2
     - 207.6

The view's figure is the first column. In the top the last BUFx2 of the delay chain drove the pin (12.8 fF in the
slice's Liberty view) with an 83 ps edge at the tree, and flat timing read 344.0 ps from ``u_slice0``'s pin to its
registers, which is the 80 ps column. The Liberty view gives the clock tree paths as scalars, so the top's own timing
cannot see this.

The fix puts a BUFx12 on each slice pin and the BUFx2 delay stages ahead of it. A tree on run 12's placement with
this change ended with the pins at 298.2 to 306.8 ps against an aim of 299.7 ps and an edge of 23.0 to 23.6 ps at SS
(83 ps before), which leaves about 6 ps of the error.

Slew
~~~~

Eight of the 14 pins over the slew limit are the loads of one net, driven by a BUFx6f at the ingress edge
(x = 36 um) to eight AO222x2 and AO21x1 inputs about 100 um east. The driver's own edge is 83 ps and the wire's
resistance does the rest. The same pins read 239 to 248 ps on the final global routes and 320 to 344 ps after
detailed routing, so routing added up to 39%, while repair kept a margin of 20% (256 ps). Vt and size swaps of the
driver alone do not clear it (BUFx6f in SLVT 336.3 ps, BUFx12f 320.8 ps).

Two margins were tried from run 12's floorplan, each with the new slice pin drivers, up to the final global routes:

.. list-table::
   :header-rows: 1

   * - slew margin
     - 20% (run 12)
     - 35%
     - 50%
   * - buffers inserted by the repair on global routes
     - 170 in 60 nets
     - 398 in 151 nets
     - 913 in 370 nets
   * - pins over 230 ps on the final global routes (the slices' constant ``test_mode`` among them)
     - 247
     - 52
     - 4
   * - worst slew on the final global routes, other than ``test_mode``
     - 273.4 ps
     - 283.3 ps
     - under 230 ps
   * - setup on the final global routes (the flow's report, SS and FF)
     - +25.8 ps
     - +30.0 ps
     - +25.1 ps
   * - cell area on the final global routes
     - 9,261.7 um2
     - 9,269.4 um2
     - 9,421.0 um2

At 35% the second global route, which routes every net again after the repair, still took some repaired nets to
283 ps, which routing would take well over the limit. Run 13 uses 50%, which left no switching pin over 230 ps for
1.7% more cell area and no loss of setup.

Port skew
~~~~~~~~~

The latest port registers, ``out_request[96]``, ``[97]`` and ``[130]`` of ``g_ingress[0]``, stand at x = 88 um,
far from the rest of their gated group. Their leaf net was long enough that the tree stage's long-wire repair
(45 um) put two BUFx3 repeaters on it, which add 58 ps at SS. The port-register balancing delays early registers
only. This was not changed in run 13.

Slice, run 13
-------------

The slice's inputs are those of run 12, and run 13 repeated it exactly: setup +44.6 ps at SS, hold +9.7 ps at FF,
cell area 3,888.0 um2, utilization 52.00%, IR drop 0.93% (estimate), and the same 327.1 ps of insertion in the SS view.
The stage times were 1 minute 15 s for placement, 1 minute 45 s for the tree, 28 minutes 47 s for the route stage and
21 minutes 47 s for the ECO, 56 minutes of stage time in all to the views.

The worst table read-cycle path (``make read-cycle-path``) meets setup at SS with +412.0 ps, from the first table
macro's read data into ``compare_key_match[0]``, and is in ``runs/fpr_slice_run13_read_cycle_path.txt``. It is an
estimate, since the table macros have a typical-only view.

``signoff run signoff/fpr_slice.toml --release -j 3 --out ...`` on the slice's final database, started as soon as
its views were written and beside the top's build, took 19 minutes 36 s. It ended SIGNOFF FAIL with 27 checks
passed and only the mutant score failed (24 of 30 against 26, the six survivors of run 12). The lock check was not
applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working checkout passed.

Top, run 13
-----------

The checkout moved once, from 6721cf5 to 0b49c44, at 19:50 (UTC) during the slice's ECO stage. The change sets the
top's slew margin from 35% to 50% in ``flow/fpr_top/setup.tcl``, which no slice stage reads, so every top stage ran
at 0b49c44 and the slice's stamps are those that a checkout of 0b49c44 computes. Routing used 8 threads and every
other stage 4. From the start of the top's synthesis to its GDS took 1 hour 45 minutes (placement 6 minutes 52 s, the
tree 7 minutes 50 s, the route stage 1 hour 24 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - slices' pins after balancing, against the aim (ps)
     - 299.2 to 307.7, against 299.7
     - 316.9 to 325.4, against 317.8
   * - edge at the slices' pins at the tree, SS
     - 83 ps (BUFx2)
     - 23 ps (BUFx12, run 12's placement)
   * - hold cells at the tree (functional and shift)
     - 9,281 and 449
     - 9,095 and 408
   * - repair on global routes: buffers inserted
     - 170 in 60 nets
     - 913 in 370 nets
   * - setup on the final global routes (ps)
     - +25.8
     - +25.1
   * - detailed routing
     - 8 passes, 0 markers
     - 8 passes, 0 markers (30,758, 6,619, 5,830, 268, 16, 1, 1, 0)
   * - flow's extraction before the ECO, setup / hold (ps)
     - -10.8 / +7.6
     - +2.6 / +0.9
   * - ECO
     - 6 Vt swaps, routes kept (third pass)
     - no cell changed, the routed database passed on (3 minutes)

Setup held from global route to extraction much better than in run 12 (22.5 ps lost against 36.6 ps), and the ECO
stage found nothing to repair. The flow's final report listed no pin over the slew limit. Before the sign-off run
began, the ``fpr_top:electrical`` row was therefore removed from the clone's pending list, as in this commit, so that
a passing check would not fail on a stale row.

Sign-off of run 13
~~~~~~~~~~~~~~~~~~

``make signoff`` ran both levels' sign-off runs after the builds. The slice's ended SIGNOFF OPEN with 27 checks passed
and the mutant score open. The top's ended SIGNOFF OPEN with 27 checks passed, and open: clocks (port skew) and
levels (the slice's mutant score). Its figures passed ``record`` against ``runs/signoff.csv`` as run 12 left it.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 13
   * - slack, setup at SS
     - +2.2 ps (``ing3_hdr[136]`` into ``g_ingress[3]``)
     - +2.6 ps (``g_ingress[3]`` ``out_slice[1]`` to ``req_data[403]``)
   * - slack, hold
     - +7.6 ps at FF, +27.0 ps at SS
     - +0.9 ps at FF, +8.2 ps at SS (``g_ingress[0]`` ``out_request[34]`` into the steering crossbar's scan input)
   * - electrical, slew at SS
     - 14 pins over, up to 0.344 ns
     - 0 pins over, worst 0.228 ns
   * - clocks, port skew at SS / TT / FF (bound 58.8 ps)
     - 77.9 / 57.9 / 46.2 ps
     - 85.7 / 60.8 / 46.8 ps, 6 port registers over at SS and 2 at TT
   * - clock slew at TT (bound 60 ps)
     - 46.9 ps
     - 43.3 ps
   * - clock insertion at SS (sign-off's mean)
     - 577.8 ps
     - 596.7 ps
   * - IR drop VDD / VSS (estimates)
     - 1.33% / 1.59%
     - 1.39% / 1.75%
   * - placed cells, cell area
     - 58,512, 9,131.5 um2
     - 59,971, 9,290.8 um2
   * - routing, DRC, LVS
     - clean
     - clean

The port skew changed side again. The five late registers of run 12 are within the bound, and the six over it now
lie early: ``csr_req[1]`` and ``csr_req[3]``, ``g_egress[3]``'s ``in_valid``, and the steering crossbar's
``g_source[1]`` ``read_pointer[0]``, ``head_dest[0]`` and ``queue_full[1]``, 81 to 94 ps before the mean of the
``clk_core`` registers in the flow's timing of the routed top. The tree stage's own database already had them 85 to
92 ps early. The stage's port-register balancing reported 16 early registers in 6 leaf nets, delayed them with 27
buffers, and then found none early. The same procedure run again on the stage's written database finds seven early
leaf nets, these six registers among them. The six are the ends of scan chains: ``get_fanout`` from the ``scan_in``
ports and ``get_fanin`` to the ``scan_out`` ports on the routed top list all six, and sign-off counts them as port
registers in the functional mode. The tree stage reorders the chains after its port-register balancing, so the
registers that the reorder puts at the chain ends are never balanced. Balancing after the reorder is the fix. It
changes ``flow/stages/cts.tcl``, which the slice's stamps also cover, and run 13 does not have it.

The worst paths are in ``runs/fpr_top_run13_worst_setup.txt`` and ``runs/fpr_top_run13_worst_hold.txt``, and the
picture is ``runs/fpr_top_run13_final.png``.

Own checks of run 13
~~~~~~~~~~~~~~~~~~~~

``make -k own-checks`` on the final databases, inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 13
   * - scan shift, top (24 chains) and slice (4 chains of 1,239)
     - pass
     - pass
   * - four-state run
     - pass
     - pass
   * - SLVT share (top, slice, block)
     - 1.89%, 7.76%, 5.66%
     - 2.53%, 7.76%, 5.86%, pass
   * - slice utilization, channels
     - 52.00%, 11.916 um
     - 52.00%, 11.916 um, pass
   * - idle-to-full power ratio, slice and top with its slices (TT, extracted)
     - 3.25%, 8.27%
     - 3.25% (0.241 / 7.418 mW), 8.29% (4.566 / 55.085 mW), pass
   * - latency with both final netlists (``make latency-netlist``)
     - 10 cycles
     - 10 cycles from a random start and from all ones, pass
   * - flat timing, func SS setup / FF hold
     - -7.9 ps (2 endpoints) / +5.5 ps, fail
     - +2.6 ps (+28.9 ps at the slices' ports) / +0.9 ps (+12.2 ps at the ports), shift mode too, pass
   * - clock levels at SS, slices' register means from the top's (bound 15 ps)
     - +16.9, +11.2, +23.9, +19.4 ps, fail
     - +17.4, +0.6, +8.3, +12.6 ps, fail on ``u_slice0``
   * - clock levels at FF
     - -1.3, -4.5, +3.9, +1.4 ps
     - +7.6, -1.0, +4.4, +7.2 ps

The pin drivers did what the slew table above predicts: from its clock pin, a slice's registers now read 331.6 to
331.7 ps at SS and 196.7 to 196.9 ps at FF in the top, against 343.8 ps and 201.0 ps in run 12 and 327.1 ps and
195.9 ps in the views. The remaining miss comes from routing. At the tree the slices' pins stood at 316.9 to
325.4 ps, against an aim of 317.8 ps, and on the routed top at 306.0 to 322.7 ps, while the top's registers moved
11.4 ps earlier (648.4 ps at the tree, 637.0 ps routed). ``u_slice0``'s pin moved 5.3 ps later, the others 7.4 to
10.9 ps earlier, which leaves ``u_slice0`` 17.4 ps late. Flat timing passes because the slices no longer pull the
whole block's mean arrival, from which its budgets count, later than the top's own reference.

Hand-off of run 13
~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN="top run 13, slice run 13"`` and ``make handoff-check`` ran in the same clone as soon as
the top's sign-off run had ended, beside the own checks and the top's ``--release`` run. The views took 28 minutes
37 s (the bench activity 20 minutes of it), and the read-back passed::

   insertion SS: clk_core 622.7 ps, clk_reg 127.7 ps
   insertion TT: clk_core 463.4 ps, clk_reg 94.9 ps
   insertion FF: clk_core 373.4 ps, clk_reg 76.5 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff

The pin table and the bump points are the same as run 12's.

A ``--release`` run of the top on the same databases (``--release -j 3``, started when the top's GDS was written,
70 minutes beside the sign-off run, the own checks and the hand-off) ended SIGNOFF FAIL with 27 checks passed and
clocks and levels failed, the two items that the whole run left open. A partial run afterwards
(``--only placement,slack,power,routing --record``, 9 minutes) wrote the top's moved figures (cell area, slacks,
power, wire length) into ``runs/signoff.csv``.

Not run
~~~~~~~

Shift-mode power was not measured. The DRC deck ran on the windows that sign-off drew (168 of the top's 840 and 36 of
the slice's 156), not on the whole die.

After run 13
------------

The tree stage now balances the port registers after the scan reorder. A tree of the top on run 13's placement with
this order found 1,279 port registers (1,276 before), delayed 23 early ones in 11 leaf nets with 49 buffers, and
ended with every port register between -10.3 and +49.9 ps of the mean at SS, in the flow's timing of the tree
stage's database, against -92.1 to +27.3 ps in run 13. Setup at the tree read +24.1 ps (+16.2 ps in run 13) and
the hold repair inserted 9,118 and 407 cells (9,095 and 408). The latest register is again ``g_ingress[0]``'s
``out_request[97]`` behind the long-wire repeaters. This tree has not been routed.
