Run 11: ECO stage, slice pins in pieces, top port and clock fixes
==================================================================

Run 11 rebuilds both levels with the ECO stage in the flow, which repairs hold and setup on the routed database's
extracted parasitics and routes the changed nets again. The slice keeps run 9's settings. The top takes the fixes
that run 10's sign-off asked for. Both levels synthesize the RTL of commit 3c0c506.

Slice, run 11
-------------

The slice was built by ``make slice-views slice-final`` at commit f72a630 (4 threads, routing on 8). Up to the
routed database its settings and inputs are those of run 9. The ECO stage then read the extracted SPEF, found a
worst hold slack of 3.6 ps against its 5 ps margin, and repaired it::

   worst slack min 3.6
   worst slack max 45.0
   eco: 82 new or resized cells
   eco: 164 nets to route again
   eco: 0 router markers left
   worst slack min 8.8
   worst slack max 45.1
   eco: 1033 s

Detailed routing of the 164 nets ended clean in its first round, so no net had to be released for a pin without
access.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11
   * - whole sign-off run
     - SIGNOFF OPEN, 27 passed, mutants open
     - SIGNOFF OPEN, 28 passed, mutants open
   * - setup / hold at sign-off (ps)
     - +45.0 / +6.1
     - +45.1 / +8.8
   * - IR drop, worst rail (estimate)
     - 0.93%
     - 0.93% (VSS 0.82%)
   * - utilization (``scripts/utilization``)
     - 51.95%
     - 52.00%, pass (window 51% to 52%)
   * - scan shift, 4 chains of 1,239
     - pass
     - pass
   * - mutants (all / control)
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
   * - insertion delay at SS from the clock pin (view)
     - 327.0 ps
     - 327.6 ps

The sign-off run (``signoff run signoff/fpr_slice.toml``) took about 14 minutes.

Slice pins in the abstract
--------------------------

The top's static IR drop in run 10 lay at the slices: VDD 2.91% at ``u_slice1`` and VSS 3.43% at ``u_slice2``,
where the spine and channels stayed under 1%. The IR solver draws an instance's current from a node at the centre
of each of its pin shapes. The slice's supply pins are 23 M7 straps a net, each the slice's full height, so the
slice's whole current entered the top's grid on one horizontal line across its middle, and the drop there depended
on how far that line lay from a bump row of the net (35 um for VDD at the south slices and for VSS at the north
ones). Inside the slice, the current is drawn over the whole height by its M5 and M6 straps and rails.

The views stage now writes each supply pin strap of the abstract in pieces of about 10 um (10 pieces of 10.75 um, the
same metal). The sign-off's IR script was repeated for run 10 on the floorplan database of run 10 and on one built
with the new abstract, both with run 10's instance powers and bump points:

.. list-table::
   :header-rows: 1

   * - floorplan database
     - VDD worst
     - VSS worst
     - drop at the slices' nodes (VDD, mV)
     - (VSS, mV)
   * - run 10 (whole straps)
     - 2.87%
     - 3.39%
     - 18.8, 20.1, 4.4, 6.7
     - 14.5, 11.7, 23.8, 22.3
   * - pieces of 10 um
     - 1.12%
     - 0.99%
     - 2.1, 3.1, 2.5, 3.6
     - 3.3, 2.2, 2.4, 1.6

The first row matches run 10's sign-off (2.91% and 3.43%), which includes the placed cells. The change is one of
the model, not of the metal, and the figures are estimates on the typical-only macro views.

Top, run 11 settings
--------------------

Each change answers a miss of run 10's sign-off:

- Input ports that meet logic get a buffer (27 ports), and ports that drive only register data pins keep their
  registers at the pins (``buffer_logic_inputs``).
- ``repair_design`` keeps a slew margin of 20%, because routing left 24 pins up to 16% over the limit.
- Gated groups whose registers arrive more than 15 ps after the gated median move their gate one tree buffer up, at
  most twice. The tree builder's own delay buffers had left the ingress gates up to 44 ps late, which made the input
  registers of pipes 0 and 1 the latest port registers and the source of the input hold misses.
- Port registers that arrive more than 25 ps before the clock's mean get delay buffers, measured after the
  constraints are read again with the built tree.
- The slices' clock pins aim 10 ps ahead of the top's register mean, since routing moved run 10's slices 11 ps later.
- Hold from input ports is repaired to 35 ps at global route and to 15 ps in the ECO, because sign-off counts their
  budgets from each corner's own mean arrival and read them 9 ps worse than the flow on run 10.
- Clock leaves are repaired at 45 um instead of 60 um (run 10's clock slew of 60.6 ps at one pin).
- After repair at global route every net is routed globally again. The incremental router left a trial of these
  settings with overflow in eight GCells along a slice's edge (GRT-0116), with capacity 0 there.

Top, run 11
-----------

The top was built by ``make top-final`` on the views of slice run 11 (8 threads for routing, 4 elsewhere): placement
and the tree at commit b0d5be1, routing at 5a504f9, the ECO stage and the final database at 7a6be95. The slice's
views were taken as they stood (``make -o``), because the flow library had changed in the top's commits in code that
the slice's settings leave unused.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - input port buffers
     - none
     - 27
   * - hold cells after the tree (functional and shift, input ports)
     - 7,081
     - 8,254 and 587
   * - setup WNS after placement / tree / global route (ps)
     - +98.8 / +18.4 / +25.1
     - +98.8 / -0.7 / +4.9
   * - global routing's extra iterations
     - 2, no overflow
     - 2, no overflow, and none after the repair's second global route
   * - detailed routing
     - 8 passes, 0 markers
     - 8 passes, 0 markers (30,392, 5,987, 4,945, 286, 29, 4, 4, 0)
   * - route stage
     - 1 h 29 min
     - 1 h 46 min
   * - flow's extraction before the ECO, setup / hold
     - -7.2 ps / -11.0 ps
     - -6.8 ps / -0.4 ps

Setup at global route came out 20 ps lower than in run 10, because the repair's nets were now routed again with all
others. The ECO stage read -6.8 ps of setup and -0.4 ps of hold on the routed database, and repaired them with two Vt
swaps and six hold buffers (+8.4 ps and +5.1 ps in its own timer). No input path was under its 15 ps margin. Its
incremental global route left no GCell over capacity.

The ECO stage's detailed route was slow on this database. Its first round ran three passes in 40 minutes, with
1,033 and then 872 violations in the whole block, before it stopped on a pin without access::

   [ERROR DRT-1231] Pin u_steer_xbar.u_crossbar.g_source\[1\].entry_data\[627\]$_DFF_P_/D does not have access point
   eco: round 2 routes the nets of 1 pins without access point again

Its second round was stopped after its pin access, so that a sign-off run could finish in the session. The final
database and GDS were then written from the routed database (``5_route.odb`` in place of ``5_eco.odb``) by
``flow/stages/final.tcl`` and ``flow/stages/gds.py`` in a clone at commit 7a6be95, outside make, and sign-off and the
project's own checks ran there. Everything below therefore describes run 11 without the ECO's eight changed cells.

Sign-off of run 11
~~~~~~~~~~~~~~~~~~

``signoff run signoff/fpr_top.toml -j 6`` on the routed database without the ECO took 39 minutes (DRC alone 2,346
s, beside the project's own checks and the hand-off) and ended SIGNOFF FAIL with 23 checks passed. Two checks failed
only on their bookkeeping: ``ir`` passed on both rails and asked for run 10's pending row to be removed, and
``record`` found the wire length 2.2% over run 10's recorded 543,040 um (554,880 um). A partial run
(``--only routing,ir --record``) with the IR row removed then passed both checks and recorded the new wire length in
``runs/signoff.csv``. The rest is open on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 11
   * - slack, setup at SS
     - -7.2 ps, 4 endpoints
     - -6.8 ps, 6 endpoints (``u_slice2`` ``res_valid`` into ``g_egress[0]``)
   * - slack, hold
     - -15.0 ps at SS, -20.4 ps at FF (71 endpoints, input ports)
     - -0.4 ps at FF, 1 endpoint (``g_ingress[2]`` ``stage0_hdr[121]`` to ``stage1_port[11]``)
   * - electrical
     - 24 slew misses up to 0.373 ns, 16 ports without a buffer
     - 94 slew misses up to 0.434 ns, most on one net of 73 loads; 2 ports without a buffer (the resets)
   * - clocks
     - port skew 69.1 ps (85 port registers), clock slew 60.6 ps at one pin
     - port skew 114.0 ps at SS (35 port registers), 82.7 ps at TT, 66.1 ps at FF; clock slew within 60 ps
   * - IR drop VDD / VSS (estimates)
     - 2.91% / 3.43%
     - 1.38% / 1.94%, pass
   * - routing, DRC, LVS
     - clean
     - clean (DRC on 168 of the die's 840 windows)

The slew misses lie mostly on ``net1841``, which a ``BUFx10`` (``place1842``) drives to 73 ``AO222x2`` inputs.
Repair at global route held it to the 20% margin, and the second global route, which took the repaired nets with all
others, lengthened it. The port skew's earliest registers sit in ``u_return_xbar`` and ``u_steer_xbar`` on the tree's
register branch, 114 ps before the mean at SS, although the tree stage saw only 18 port registers more than 25 ps
early and delayed them. The hold misses at the input ports are gone: the input registers' gates now hang higher
on the tree, and the input paths were repaired to 35 ps.

Own checks of run 11
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top (24 chains) and slice (4 chains)
     - pass
   * - four-state run
     - pass
   * - SLVT share
     - 2.11% top, 7.76% slice, 5.78% over the block, pass
   * - slice utilization, channels
     - 52.00%, 11.916 um, pass
   * - latency with both final netlists (``make latency-netlist``)
     - 10 cycles from a random start and from all ones, pass
   * - idle-to-full power ratio (TT, extracted)
     - slice 3.22% (0.239 / 7.420 mW), top with its slices 8.40% (4.576 / 54.470 mW), pass. These rest on
       three-digit power reports; six digits give 3.25% and 8.30% (``runs/top_power_ratio.rst``)
   * - flat timing
     - func SS setup -6.2 ps (6 endpoints, -4.5 ps at the slices' ports), hold -22.2 ps from input ports (4
       endpoints); func and shift FF hold -0.7 ps at the slices' ports (5 endpoints); fail
   * - clock levels (bound 15 ps)
     - slices' register means at SS -10.9, -9.9, -7.5, -14.1 ps from the top's (661.1 ps), at FF -18.0, -17.5,
       -14.7, -19.2 ps; fail at FF

The slices' clock pins were aimed 10 ps ahead of the top's registers to answer run 10's drift at SS. At SS the
slices' mean moved from +9.9 ps (run 10) to -10.6 ps, and at FF from a range of -10.3 to +1.0 ps to one of -19.2 to
-14.7 ps, so the aim overshot at FF. The slices read 5 to 8 ps earlier at FF than at SS for the same tree (7.1, 7.6, 7.2 and 5.1 ps), so the aim
needs to sit where both corners stay within the bound.

Hand-off of run 11
~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN="top run 11 (routed database, no ECO), slice run 11"`` and ``make handoff-check`` ran in the
same clone. The views took 32 minutes, and the read-back passed::

   insertion SS: clk_core 647.3 ps, clk_reg 127.6 ps
   insertion FF: clk_core 389.7 ps, clk_reg 76.4 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff
