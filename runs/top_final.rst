Top to GDS and its first sign-off run
=====================================

Run 7 builds the top from the committed flow on the views of the routed slice (run 5), with the detailed router
bounded at 20 passes. It is the first top with a final database, a GDS and a whole ``signoff run``.

Routing
-------

At eight threads the run repeated run 6 exactly up to pass 16 (39,978 markers after the first pass, 214 after the
seventeenth), then rose to 603 and ended at 350 markers after the twentieth pass. Detailed routing took 2 hours
28 minutes, most of it in the first four passes. Global routing again finished without overflow and repair reached
+10.7 ps.

Every one of the 350 markers lies within x 0 to 20 um and y 100 to 120 um, the south-west corner of the spine
at the die's west edge:

.. list-table::
   :header-rows: 1

   * - marker
     - M2
     - M3
     - M4
     - vias
   * - end-of-line keep-out
     - 66
     - 11
     - 70
     -
   * - short
     - 42
     - 6
     - 30
     - 1
   * - spacing and end-of-line spacing
     - 37
     - 16
     - 31
     -
   * - cut spacing (V3, V4)
     -
     -
     -
     - 25

The ingress header pins of all four pipes enter along the spine's 60 um at the west edge, on M4 and M6, about
17 pins in every micron. Between the edge and the first rule table (x 22.2 um) the placer packed the ports' buffers
and the first ingress stages at 70 to 80% of the area, against a placement density of 62%, and at 82% in the band
below the rule tables (x 10 to 22 um, y 107.5 to 116.7 um), where the markers lie. The markers name the ingress
header ports and their buffers' nets (``ing3_hdr[1]`` alone in 21).

An ECO stage was tried to clear such markers on the routed database, one that routes again every net at a marker
and every net at the cells beside it. On the routed slice, which had no markers, two planted markers released
151 nets, and the incremental detailed route ended its first pass with 853 markers. The stage was not added to
the flow.

Sign-off
--------

The first sign-off attempt stopped in six checks, because the netlist held names that start with a digit
(``73500_delay_0_0``, from the delay chains that the tree balancing hangs after a numbered clock gate), and LVS
found the three mirrored slices at the wrong place in the GDS, because the GDS step gave KLayout the slice's LEF by a
relative path, which it resolves from the DEF's folder, so the slice was placed as an empty cell. The final stage
now prefixes such names with ``gate_``, and the GDS step passes LEF paths whole. Both changed only the final and
GDS stages, which were run again.

The whole run on the rebuilt GDS (``signoff run signoff/fpr_top.toml -j 8 --record``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, grid, macros, crossings, equiv, rtl, parasitics, corners, sdc,
       constrained, exceptions, bench, coverage, gatesim, power (47.4 mW, an estimate), goals
     - pass
   * - mutants
     - pass, 27 of 30 (90%)
   * - slack
     - setup -77.9 ps at SS (``g_ingress[2].u_ingress.out_slice[1]`` to ``req_data[392]``, 349 endpoints);
       hold -4.9 ps at SS (``scan_in[4]`` to ``u_slice1/scan_in[0]``) and -2.0 ps at FF (``ing1_hdr[155]``)
   * - electrical
     - 421 pins over the slew limit at SS, worst 1.077 ns on a scan input (``SI``) pin; 17 output-port registers
       over the capacitance limit, worst 70.7 fF against 46.1 fF
   * - clocks
     - port skew 64.9 ps against 58.8 ps (3 of 1,276 port registers); clock slew 164.3 ps against 60 ps at TT on 16
       pins, worst at ``u_core_reset_sync.meta``
   * - routing
     - 4 of 23 items; the router's markers listed above
   * - LVS
     - 38 shorts, the same places
   * - IR
     - VDD 6.72% at the rule table of pipe 2, VSS 10.12% at a clock buffer at (32.1, 144.2) um, against 2%
       (estimates: typical-only macro views)
   * - DRC
     - 51 markers on M4, M5, V3 and V4 in the 157 windows that the deck judged, all at x 8 to 14 um, y 108 to
       111 um, the router's corner
   * - levels
     - fails while the slice's own run is SIGNOFF OPEN on its mutant score

The verdict was SIGNOFF FAIL, 21 checks passed and 8 failed, in 41 minutes at ``-j 8``. Every miss now has a row in
``signoff/pending``, and runs/signoff.csv holds the run's figures.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, both levels
     - every chain returns after its length, inverted as traced (24 top ports, four slice chains)
   * - SLVT share
     - 1.87% top, 7.86% slice, 5.77% over the block
   * - channels
     - 11.916 um between the slices, against 12 um
   * - four-state run
     - no unknown control output after reset
   * - clock levels (``scripts/clock_levels``)
     - at SS the top's registers arrive at 604 ps on average and the slices' at 723 to 744 ps; the whole block
       spans 701 ps
   * - flat timing (``scripts/flat_timing``)
     - setup -207.4 ps at SS (2,064 endpoints), hold -64.9 ps at SS and -34.7 ps at FF, all at the slices' ports

The flat figures are far worse than the hierarchical ones because the slices' registers are clocked about 130 ps
after the top's mean, and the top's tree balanced the slice clock pins against the insertion delay written in the
slice's timing view. The worst flat path starts at ``u_slice0/res_valid`` at 758 ps and ends at an egress register
clocked at 496 ps. The view's figure falls short of the slice's real insertion delay, and the balancing should
take the slice registers' arrival from the slice's own database instead.

Slice views without wire parasitics
-----------------------------------

Reading the slice's view session again showed why the view's insertion delay fell short. The views step ran
``extract_parasitics`` on the final database and wrote the timing model straight after it, but extraction alone
does not annotate the timer, so every view was written without wire parasitics. In that session the slice's
registers arrived 269.7 ps after its clock pin at SS. With the final stage's SPEF read back they arrive at 337.0 ps,
which agrees with the slice's own sign-off run (358.4 ps with its port driver) and with flat timing. The clock
tree paths of the SS view rose from 312.6 to 343.7 ps. The views step now reads the SPEF back and also writes the
registers' mean arrival for each corner (``fpr_slice_SS.insertion``), which the top's balancing now uses in place
of the mean of the view's shortest and longest clock paths (174.6 and 312.6 ps, the shortest being a macro's early
clock). The final stage's timing report had the same fault and now reads its SPEF back for each corner.

Run 7's top was timed by sign-off against those optimistic views, so its hierarchical slack (-77.9 ps setup) is
optimistic too. The flat figures above do not depend on the views.

Run 8, to global route
----------------------

Run 8 rebuilt the top on the corrected views with the tree balanced against the registers' measured insertion
delay, and with the rule tables 6 um further east (``rule_offset_um`` 26, so that the ingress strip's 951 um2 of
cells would sit near the placement density). It was judged at the tree and at global route, not routed:

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup WNS after placement (ps)
     - +91.0
     - +59.4
   * - setup WNS after the tree (ps)
     - -6.2
     - +8.9
   * - slices' register mean at SS against the top's (ps, ``scripts/clock_levels``)
     - +133 late (routed, extracted)
     - 46 early (after the tree, estimated)
   * - global routing's extra iterations to remove overflow
     - 10
     - over 100, stopped after 25 minutes

The tree's offset between the levels fell to a third and changed sign. Global routing did not converge: it ran
its 50 extra iterations twice and was stopped in the third round, so its congestion report was never written and
the cause is not known. Moving the tables and the new views' timing both changed the placement, and one run cannot
tell them apart. The tables are back at run 7's place (``rule_offset_um`` 20), the other changes stay, and the next
run starts from the congestion map of a global route that finishes. ``global_route_repair_design`` has not run yet.

Causes to fix in the next top run
---------------------------------

- Congestion: give the ingress logic more room between the west edge and the rule tables, so that the strip is
  placed nearer the density target. Moving the tables east (run 8) came with a global route that did not converge.
- Electrical: the scan chains are reordered after the tree and nothing repairs the new wires. ``repair_design``
  right after the reorder stopped OpenROAD with a segmentation fault (in ``dbModITerm::getParent`` under
  ``repairDriver``), so the top now runs it at global route instead (``global_route_repair_design``), where the
  output registers' long wires are seen too.
- Clock: balance the slice clock pins against the slice registers' measured arrival (now written with the
  views); then rerun flat timing.
- IR: the top grid drops 6.7% and 10.1% around the rule tables and the spine's west end. The straps over the
  spine need a denser pitch or another layer.
- Setup: the repair margin at global route (10 ps) did not cover detailed routing around the congested corner.
