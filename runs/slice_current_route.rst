Slice route on the current RTL
==============================

Run 4 (RTL 3c0c506, with the scan enable buffered at placement) was routed with
``flow/stages/route.tcl`` as committed with this record: hold and setup repair on the global routes' parasitics at
the 10 ps hold margin, then an incremental global route of the changed nets, then detailed routing. Global routing
had no overflow and the router ended with no markers, in 61 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global-route estimate
     - extracted by the flow
   * - setup WNS (ps)
     - -7.7
     - +11.3
     - +183.8
   * - hold WNS (ps)
     - met
     - met
     - -56.6
   * - hold TNS (ns)
     - 0
     - 0
     - -4.1

Widening the hold margin at global route by 20 to 40 ps put 6,000 to 8,700 endpoints into a repair that had not
finished after 15 to 30 minutes, with or without incremental routing around it, and a hold ECO on the routed
database left about 380,000 router markers. Both were dropped. The cause is the clock tree: its arrivals spread over
306 ps, from 198 ps at the earliest flops to 505 ps at the table macros, between the gated and the free branches.
Balancing those branches is the next change. Sign-off has not been run on this database.
