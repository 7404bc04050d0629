Slice trial sign-off
====================

The routed trial slice of run 2 (RTL ecf1bd2) was judged by ``signoff run --only timing,layout,decks`` on its final
database and GDS, with the slice's sign-off configuration pointed at copies of them. Function and logic checks were
not run, because the RTL has moved on since that run. Ten checks passed (placement, grid, parasitics, corners,
exceptions, clocks, constrained, sdc, macros, power), antenna is not applicable on ASAP7, and six failed:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.000353 ns, u_puq.entry_data[3][66] to ...u_sram.u_macro/wdata_in[2]
   FAIL  electrical   slew/func/SS: 5523 pins over; worst .../SE 124.2 ns (at most 0.32)
   FAIL  routing      rules/Min_Area/M2: 7686 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  ir           drop/VDD: 1.7553 % (at most 1), 12.3 mV at u_table.g_way[1].g_bank[0].g_half[0].u_sram.u_macro
   FAIL  drc          rule/V1.M2.EN.2: 9129 ...; 17738 markers lie in 15 rules that stock blocks keep clean
   FAIL  lvs          gds/wires: 6 wires, vias or pins of the database are missing from the GDS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +42.0 / +251.5 / +285.1
   * - hold slack, SS / TT / FF (ps)
     - +21.2 / +10.0 / -0.35
   * - clock skew, insertion delay (ps)
     - 78, 385
   * - clock slew at register pins (ps)
     - 37.4
   * - power (mW), of which macros
     - 83.4, 75.7 (estimate: typical-only macro views and the specification's IR figures)
   * - static IR drop, VDD / VSS
     - 1.76% / 1.84% (estimate, for the same reason)

Causes and fixes:

- Routing, DRC and LVS: the final stage wrote the database after ``extract_parasitics``, which drops the router's
  patches. The final stage now writes the database, netlist and DEF before it. The six wires missing from the GDS
  are expected to go with the patches; that is not yet confirmed.
- Electrical: the functional SDC holds ``scan_en`` at 0, and ``buffer_ports`` and ``repair_design`` skip constant
  nets, so ``scan_en`` reached every SE pin unbuffered. Placement now frees the test controls for that repair.
- IR: the worst drop is at the table macros in the row along the slice's far edge. The slice's straps have to be
  denser there; not yet changed.
- Hold: one endpoint by 0.35 ps at FF; the route stage's wider hold margin is meant to cover it, not yet confirmed.

The setup slack at sign-off (+42 ps) is below the flow's own +199 ps after extraction, because sign-off adds the
5% OCV on nets and reads each corner in its own session.
