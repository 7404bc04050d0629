Slice first route
=================

Run 2 was routed on M1 to M6 from its clock-tree database. Global routing ended with no overflow after its extra
iterations (22% of the routing resource used). Detailed routing converged in six iterations, in 70 minutes on four
threads and 12.4 GB at its peak:

.. code-block:: text

   iteration   0      1      2     3    4    5
   violations  10713  1510   1137  69   9    0

Total signal wire length was 191,738 um with 320,715 vias.

After extraction setup met with +199 ps, but hold missed with -40 ps WNS and -4.7 ns TNS: the global-route estimate
had read hold too well. A hold ECO on the routed database (cells locked, repair_timing -hold, incremental global and
detailed route) left the router with about 380,000 markers and was dropped. The route stage now repairs hold at
global route with 40 ps more margin than the tree stage, and with a larger buffer budget.

.. list-table::
   :header-rows: 1

   * - figure
     - at global route
     - after extraction
   * - setup WNS (ps)
     - +15 (tree stage)
     - +199
   * - hold WNS (ps)
     - met with 10 ps margin
     - -40
   * - hold TNS (ns)
     - 0
     - -4.7

This run used the RTL before the update-queue and park-buffer storage was decoded entry by entry, so it is a trial of
the floorplan and the route stage, and not the database that sign-off reads. Fill, GDS merge and the views from its
final database were run and read without error. Not checked on it: antennas and any sign-off check.
