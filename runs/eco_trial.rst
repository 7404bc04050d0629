ECO stage trial
===============

The ECO stage repairs hold and setup on the routed database against the parasitics that the flow extracted from it,
and routes the changed nets again. ``flow/stages/eco.tcl`` reads ``5_route.odb`` and ``5_route.spef``, runs
``repair_hold_paths`` and a setup repair limited to Vt swaps, sizing and pin swaps, legalizes with every unchanged
cell locked, and destroys the wires of every net whose pins changed or whose cells were resized or moved. It writes
the incremental global route as ``5_eco_global.odb``, and ``flow/stages/eco_route.tcl`` then routes that in rounds,
each in a session of its own, and writes ``5_eco.odb`` with its own extraction.

Extraction now names nets as the final stage does. Before, the SPEF that the ECO read dropped the 715 nodes of
``macro_clock_trunk`` and those of the nine macro clock leaves with STA-1652, because each of those nets shares its
name with its buffer.

Trial on the slice
------------------

``make slice-eco`` ran on run 5's routed slice in a copy of the repository, with ``route_threads`` at 4 and
``eco_hold_margin_ps`` at 10 ps (the route stage's own margin) in place of the committed 8 threads and 5 ps. At 5 ps the
repair has a single endpoint to mend (``epoch[1]`` SI at -1.6 ps), and at 10 ps it has 82, an ECO of the usual size.

::

    [INFO RSZ-0046] Found 82 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 83 hold buffers.
    [INFO RSZ-0098] No setup violations found
    eco: 86 new or resized cells
    eco: 167 nets to route again

The database holds 86 new BUFx2 cells. Legalization moved them by 3.0 um at most, and none of the 28,162 cells of
the routed database moved or changed master. Two rounds stopped in the router's third pass on DRT-1231 before the
third round routed clean:

.. list-table::
   :header-rows: 1

   * - round
     - released nets
     - markers after each pass
     - end
     - minutes
   * - 1
     - 167
     - 374, 257
     - ``[ERROR DRT-1231] Pin u_lookup.search_queue_entry\[128\]$_DFF_P_/SI does not have access point``, and the
       same on ``u_results.entry\[0\]\[135\]$_DFF_P_/SI``
     - 24
   * - 2
     - 169
     - 374, 257
     - DRT-1231 on ``u_results.entry\[0\]\[132\]$_DFF_P_/SI``
     - 23
   * - 3
     - 170
     - 374, 257, 251, 4, 0
     - ``[INFO DRT-0198] Complete detail routing.``, no markers and no antenna violation
     - 28

The stage took 4,571 s (76 minutes) on four threads, and the extraction ahead of it 12 s. The last round's detailed
route took 26 minutes.

The three flops sit on nets that the ECO did not touch, and no new cell shares their run of abutting cells (the
nearest is two rows away). An earlier version of the stage, which inserted 82 buffers, stopped on the same three
pins, so they belong to the routed database rather than to the change. The router's pin access reported
``#stdCellPinNoAp = 0`` in every round, so the stop comes from the routing passes. The cause was not found, and
releasing those nets served.

Another earlier version restarted the router in the same session after each stop. Its counts rose with every start
(411, then 667, then 918 markers after the first pass), and the third start held 507 markers from pass 4 to pass 64,
most of them between clock nets and the M1 and M2 rails. That run took 76 minutes and left a dirty database, which
is why every round now has its own session.

Figures before and after
------------------------

Timing is read on the flow's extraction of each database, at SS and FF with the func constraints (5% OCV, and 10% on
the typical-only macros, which makes the macro paths estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - routed (``5_route``)
     - after the ECO (``5_eco``)
   * - setup WNS (ps, SS)
     - +35.6
     - +35.0
   * - hold WNS (ps, FF)
     - -1.6 (``epoch[1]`` SI)
     - +8.0 (``u_puq.entry_set[0][3]`` SI)
   * - hold TNS (ps)
     - -1.6
     - 0
   * - hold endpoints under 10 ps
     - 82
     - 50
   * - cells
     - 28,162
     - 28,248
   * - cell area (um2)
     - 3,931.2
     - 3,937.5
   * - utilization
     - 55.13%
     - 55.18%
   * - router markers
     - 0
     - 0

The repair aimed at 10 ps with the changed nets timed on their global routes, and extraction reads 8.0 ps at worst.

The ECO database went through ``make slice-final`` (42 s), and nine of sign-off's checks ran on it
(``signoff run signoff/fpr_slice.toml -j 4 --only placement,routing,antenna,parasitics,slack,electrical,clocks,equiv,drc,lvs``,
SIGNOFF PARTIAL). Placement, routing, parasitics, slack, electrical, clocks, equivalence, DRC (on 36 of 143
windows) and LVS passed, with setup slack +28.4 ps and hold slack +8.0 ps, against +29.2 ps and +2.6 ps in run 5's
own sign-off.

OpenROAD's standalone ``check_drc`` is no judge here. It lists the same 293 markers, single-net end-of-line
keep-outs and spacings on M2 and M3, on the routed database, on the ECO database and on the dirty one above.

Trial on the top
----------------

The top's detailed route is too slow to trial whole here, so ``eco.tcl`` ran on run 7's routed top as far as
``5_eco_global.odb``, with the committed settings on four threads. It took 13 minutes.

- Hold went from -22.1 ps to +5.0 ps with 413 hold buffers.
- Setup went from -210.9 ps to -44.4 ps (``[WARNING RSZ-0062] Unable to repair all setup violations.``), with
  1,354 cells resized, 913 of them by a Vt swap, and 134 pin swaps. The first attempt, with every repair move
  allowed, stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1949/Y' and net
  'net1948' ... found route to 1 pins, expected 23``, because the global routes restored from the guides miss
  pins. The ECO's setup repair therefore adds and removes no buffers.
- 1,247 new or resized cells were legalized (3.1 um at most), and 2,922 nets were released and globally routed.

The top was timed against the slice views kept with run 5's database.

Hold cells at the top
---------------------

The top freed the kit's delay cells HB1xp67 to HB4xp67 for hold repair, although the platform's dont-use list bars
them, and run 7's routed top holds 8,064 HB4xp67. Pin access on that database found an access point on every one of
its 200,820 standard-cell pins, but the router's markers gather on those cells. In the south-west corner of the spine
(x 0 to 25 um, y 95 to 125 um), ``check_drc`` found 381 markers:

.. list-table::
   :header-rows: 1

   * - in the corner
     - all
     - on HB4xp67
   * - cells
     - 2,082
     - 727 (24% of the cell area)
   * - signal pins
     - 5,442
     - 1,454 (27%)
   * - M1 and M2 markers within 36 nm of a signal pin
     - 123
     - 99 (80%)
   * - markers over a cell's outline
     - 319
     - 244

The delay cells are out of hold repair at the top (``hold_cells`` in ``flow/fpr_top/setup.tcl`` is gone), so both
levels repair hold with buffers. Run 6's tree needed 7,576 hold cells at the top, and buffers give less delay for
each cell, so the next top run will place more of them in a core that is 88.5% full.

Not run
-------

- The top's detailed route in the ECO, and with it any ECO figure after routing at the top. Run 7's route took
  2 hours 28 minutes on eight threads, and every stopped round repeats the first two passes.
- The last round, which destroys every signal wire, was never reached, so its time is not known.
- The committed slice settings (8 threads, 5 ps).
- The top without delay cells at the tree and route stages.
- Sign-off's other checks on the ECO database (function, mutants, power, IR and the rest).
