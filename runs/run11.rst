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
same metal). We repeated the sign-off's IR script for run 10 on the floorplan database of run 10 and on one built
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
