Closure runs
============

Slice, run 9
------------

Run 5 routed the slice at 55.1% on the freeze outline. Most of the growth had been put down to hold cells that a
306 ps spread between gated and free clock branches called for, and run 9 first added the top's balancing of gated
branches to the slice's tree. It added no delay buffer, since the tree builder had already held the 29 gated groups
within 15 ps of the registers' median:

.. code-block:: text

   gated groups: 29 gates, 4916 registers, target 408.5 ps
   gated groups: 0 delay buffers, group means 397.8 to 424.0 ps

The 306 ps figure was the spread of the latency report, which includes the table macros that the flow hangs 80 ps
ahead of the registers on purpose. The hold cells sit on the scan chains instead. With the functional margin raised
to 16 ps, so that the slice keeps the few ps that flat timing takes from a block, the first attempt added 5,532 hold
cells, and 3,352 of them ended on SI pins:

.. code-block:: text

   SI SDFH 3352
   D SDFH 194
   A BUF 188
   B AND3 156

The flow now repairs hold in two passes, the functional paths at 16 ps with the SI pins left out, and then every
path with the test controls free at 10 ps (``shift_hold_margin_ps``). The first pass found 262 endpoints and
added 825 cells, the second 2,414 and 2,681. The outline was derived again from the routed area at 52% (plan,
"Outline after the first full pass"): 6,900 um2 of cells, taps and macros over a 123.61 um core gives a core
height of 107.46 um and a die of 14,299.6 um2, inside the specification's goal of 13,400 to 14,400 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 9
   * - core (um)
     - 123.61 x 100.98
     - 123.61 x 107.46
   * - hold cells after the tree
     - 3,296
     - 3,506
   * - utilization after the tree
     - 54.3%
     - 51.8%
   * - utilization routed (``scripts/utilization``)
     - 55.13%, fail
     - 51.95%, pass
   * - detailed route
     - 0 markers
     - 0 markers, 2,157 s on 8 threads
   * - sign-off setup at SS
     - +29.2 ps
     - +45.0 ps
   * - sign-off hold at FF
     - +2.6 ps
     - +6.1 ps
   * - sign-off IR drop
     - 0.82%
     - 0.93% (estimate, typical-only macro views)
   * - whole sign-off run
     - SIGNOFF OPEN, mutants
     - SIGNOFF OPEN, mutants; 27 passed

The flow's own extraction reads the worst hold as +0.6 ps on an SI path (``u_sweep.owed``) in shift mode, and sign-off
read +6.1 ps over both modes. The mutant score stays 24 of 30 after three attempts on the bench (signoff/pending).

The whole run (``signoff run signoff/fpr_slice.toml -j 4 --record``) took 17 min 24 s. Its first attempt failed
LVS, because the GDS step had merged the old top's GDS into the slice's: it reads every ``build/*/6_final.gds``
other than its own, and the top's holds a cell named ``fpr_slice``. The slice's GDS was written again with the old
top GDS removed, and the step now takes only the layouts of the blocks that its level places.

Top, trials 10a and 10b
-----------------------

Run 7's router left 350 markers where the ingress strip, between the west edge's pins and the rule tables, was
placed at up to 82%. For run 10 the spine grows from 60 to 68 um (776 pins then take 63% of the west edge's M4 and
M6 slots, against 71%), and the input ports lose their buffers, so that the input registers stand at their pins
(the 530 ps budget leaves about 600 ps of the cycle). Both trials ran on the old slice abstract.

Trial 10a capped the strip by a partial placement blockage. At 55% the global placer emptied the strip (0 to 16%
of each 4 um bin) and packed the input registers into the bands above and below the first rule tables at 95 to
104%, and detailed placement failed on 57 cells (DPL-0036). At 85% the strip stayed nearly empty and 521 cells failed.
The placer counts the share that a partial blockage withholds as fixed area against its own density target, so the
cap does not act as a cap. The blockage was dropped.

Trial 10b, without the blockage, placed every cell. The strip sits at 10 to 50% with a spot of 65 to 86% at its
south-east corner (x 12 to 20 um, 9 to 17 um above the spine's south edge), against 70 to 82% over the whole strip in
run 7. Global routing ended without overflow after two extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              606082        206996           34.15%             0 /  0 /  0
   M3              812569        263363           32.41%             0 /  0 /  0
   M4              631095        222648           35.28%             0 /  0 /  0
   M5              621658        106825           17.18%             0 /  0 /  0
   M6              430334        135711           31.54%             0 /  0 /  0
   M7              434912          5898            1.36%             0 /  0 /  0
   Total          3536650        941441           26.62%             0 /  0 /  0

Repair at global route fixed 45 slew and 3 capacitance misses and reached +26.8 ps of setup. The trial was stopped
in hold repair, and run 10 was started on the new slice.

Top, run 10
-----------

Run 10 rebuilt the top on run 9's slice views (the outline of 127.93 x 111.78 um a slice, insertion delay 327.0 ps
at SS), with the 68 um spine, no input port buffers, M8 and M9 straps of 2.0 um at a 7.2 um pitch, dense M5 over the
rule tables, repaired long clock leaves, a setup margin of 25 ps and no bound on the router's passes. The flow is
that of commit 36b19b7.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 10
   * - die (um)
     - 272.11 x 275.40
     - 272.11 x 295.92 (80,522 um2, inside the goal of 74,000 to 81,500)
   * - setup WNS after placement / tree / global route (ps)
     - +91.0 / -6.2 / +10.7
     - +98.8 / +18.4 / +25.1
   * - global routing's extra iterations
     - 10
     - 2, no overflow
   * - detailed routing
     - 20 passes (bound), 350 markers
     - 8 passes, 0 markers (29,169, 5,666, 4,672, 312, 27, 13, 13, 0)
   * - route stage
     - 2 h 37 min
     - 1 h 29 min on 8 threads
   * - flow's extraction, setup / hold
     - not recorded
     - -7.2 ps / -11.0 ps

The congestion map of the global route (``runs/fpr_top_run10_congestion.png``, drawn by ``scripts/congestion_map``
from the guides of ``5_grt.odb``) shows the ingress strip lighter than the spine's centre: 41% on average with 2.7%
of its GCells above 80%, against 67% and 9.8% at the centre between the slices' inner corners. The highest usage in
GCells that keep 90% of their tracks is 87%.

Sign-off of run 10
~~~~~~~~~~~~~~~~~~

The whole run (``signoff run signoff/fpr_top.toml -j 8 --record``, 28 min 5 s) ended SIGNOFF FAIL with 21 checks
passed. Routing, DRC and LVS found nothing: they failed only because their pending rows still stood, and the rows
were removed. The misses left:

.. list-table::
   :header-rows: 1

   * - check
     - run 7
     - run 10
   * - slack, setup at SS
     - -77.9 ps, 349 endpoints
     - -7.2 ps, 4 endpoints
   * - slack, hold
     - -4.9 ps at SS, -2.0 ps at FF
     - -15.0 ps at SS (a scan input), -20.4 ps at FF (71 endpoints, input ports)
   * - electrical
     - 421 slew misses up to 1.077 ns, 17 capacitance misses
     - 24 slew misses up to 0.373 ns, no capacitance miss, 16 input ports that drive logic without a buffer
   * - clocks
     - port skew 64.9 ps, clock slew 164.3 ps at 16 pins
     - port skew 69.1 ps (85 port registers), clock slew 60.6 ps at one pin
   * - routing, DRC, LVS
     - 350 markers, 51 DRC markers, 38 shorts
     - clean
   * - IR drop VDD / VSS (estimates)
     - 6.72% / 10.12%
     - 2.91% / 3.43%
   * - power (estimate, four slices at 83.0 mW each)
     - 47.4 mW without the slices
     - 378.6 mW

The worst hold paths start at input ports, whose registers now stand at their pins without a buffer. Sign-off counts
an input's budget from the earliest port register's clock (``u_steer_xbar`` ``queue_data[2002]`` at 334.8 ps at
FF), and the input registers of pipe 1 are clocked later, so the port skew and these hold misses have one cause.
The same removal of the input buffers left 16 input ports that drive logic directly (``ing0_valid`` and the like),
which the electrical check requires to be buffered. Both want a buffer on those ports and hold repair on the routed
database, which is the ECO stage's work. The IR drop now lies over the slices' pins rather than the spine's west
end.

Own checks on run 10 and run 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top (24 chains) and slice (4 chains)
     - pass
   * - four-state run
     - pass, 256 of 256 accepted, no unknown
   * - SLVT share
     - 2.15% top, 7.78% slice, 5.85% over the block, pass
   * - slice utilization, channels
     - 51.95%, 11.916 um, pass
   * - flat timing
     - func SS setup -7.2 ps (4 endpoints, +21.2 ps at the slice ports); hold func FF -22.0 ps, shift SS -50.0 ps,
       shift FF -37.2 ps, all at input ports (+4.2 ps at worst at the slice ports); fail
   * - clock levels at SS (bound 15 ps)
     - slices' register means +13.1, +11.5, +18.9 and -3.8 ps from the top's (638.1 ps); u_slice2 fails
   * - clock levels at FF
     - within the bound (-10.3 to +1.0 ps)
   * - idle-to-full power ratio (TT, extracted)
     - slice 3.22% (0.239 / 7.420 mW), top with its slices 8.03% (4.376 / 54.470 mW), pass

Flat timing reads the slices' ports within a few ps of the hierarchical figures, where run 7 read -207.4 ps of setup
and -64.9 ps of hold there: balancing the top's tree against the slices' measured insertion delay closed the gap
between the levels. Each level's insertion delay at SS is 638.1 ps for the top's registers and 343.7 ps inside a
slice from its clock pin.

Top ECO trial on run 10
~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage is still a pass-through in the committed flow, so a trial ran a script of its own on a copy of run 10's
routed database (outside the flow): the ECO stage under development, which reads the routed SPEF, repairs hold and
setup, locks every cell that the repair left alone, destroys the wires of every net whose pins changed and routes
them again, destroying the wires of any net whose pin the router finds without an access point (DRT-1231); before
it, a buffer at each input port that reaches logic other than a register's data pin, and ``repair_design``.

.. code-block:: text

   eco: 14 input port buffers
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 33 new or resized cells
   eco: 85 nets to route again
   [ERROR DRT-1231] Pin u_steer_xbar.u_crossbar.queue_data\[2933\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_steer_xbar.u_crossbar.queue_data\[2334\]$_DFF_P_/SE does not have access point

The flow's timer, with both corners loaded, read the worst hold as -4.8 ps where sign-off read -20.4 ps at FF, so
its repair found 17 endpoints where sign-off finds 71; the input budgets count from the mean register arrival at
each corner in sign-off, and the flow's session takes one reference for both. Repair on the extracted placement
found one slew miss of the 24 that sign-off reads. Both access failures fell on SE pins, that is on the scan enable's
buffered tree, whose nets reach thousands of pins; routing such a net again costs a detailed route over most of the
spine. After the second access failure the third detailed route ended its first pass at 2,391 markers and its second at
1,955, and then stopped on a third access failure, this time on an SI pin (``req_data[173]``). The script then
destroyed every signal wire to route the whole top again on its guides; that route was stopped at the end of the
session, so the trial gave no database to judge. The ECO stage stays a pass-through, and the top's last misses are
not repaired.
