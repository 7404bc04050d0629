Run 16: clean rebuild with the fixed scan-hop pass and the slices' clock trim
=========================================================================

Run 16 is ``make signoff`` from a clean clone of commit 789dc07, with no change to the clone while it ran. It is the
first routed run of the scan-hop hold pass as fixed in 7b79b95 and 40d3bb6, the first with the trim of the slices'
clock chains (789dc07), and the first in which ``make signoff`` runs the slice's sign-off beside the top's build and
the own checks beside the top's sign-off (f589541). Both levels synthesize the RTL of commit 3c0c506. Routing used 8
threads and every other stage 4; the slice's sign-off run used ``-j 6`` and the top's ``-j 8``.

A first start at f589541 (09:47 UTC) was stopped at 10:09 in the slice's route stage, to take the trim into the run;
nothing from it is used.

Why the trim
------------

Run 15's tree put the four slices' clock pins 11.8 ps apart in the balancing pass's own estimate (317.4, 316.9, 305.6
and 306.8 ps), although all four aim at one target, and ``u_slice0``'s registers read +20.2 ps against the top's
mean after routing, over the 15 ps bound of ``scripts/clock_levels``. ``runs/run16_trials/clock_chains.tcl`` on run
15's tree database (placement parasitics, SS) reads the cause:

- Each BUFx2 delay stage gives 19 to 23 ps, so rounding whole stages leaves up to half a stage against a 6 ps
  tolerance that the pass cannot meet.
- The pass places a chain's stages on one point and measures them there; legalization then spreads them by 2 to 4 um.
  ``u_slice0``'s chain, 15 um from the leaf buffer that it shares with ``u_slice1``, gained 13.2 ps between the pass
  and the stage's end, the other three 1.2 to 2.2 ps.
- At the stage's end the slices' registers (pin plus the view's 327.1 ps) stood +11.3, -0.2, -11.8 and -11.3 ps
  against the top's register mean of 646.4 ps; routed, ``scripts/clock_levels`` read +20.2, +2.5, -8.7 and -2.5 ps,
  2.7 to 8.9 ps later (mean 5.9 ps), at the top's measured insertion of 331.6 ps.

The trim (``trim_block_clocks`` in ``flow/lib/clock.tcl``, called from ``flow/stages/cts.tcl`` after the port
registers' balancing) legalizes, measures each slice against the target, and then adds one delay stage to a slice
more than 3 ps late or swaps one of its BUFx2 stages to the SLVT flavour of the same footprint if it is more than 3 ps
early, legalizing again before each measurement. The aim moved from -14 ps to -8 ps against the top's mean, from
run 15's 5.9 ps between the stage's end and the routed figure and the trial below.

Trial on run 15's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/run16_trials/cts.sh`` ran the tree stage of the working copy (the trim, with the aim still at -14 ps) on run
15's ``3_place.odb`` with run 15's slice views, and ``grt.sh`` its global route (``runs/run15_trials/route_gr_only.tcl``).
The stage's log:

.. code-block:: text

   block clock trim: round 0, target 635.4 ps: u_slice0 +16.3 u_slice1 +6.2 u_slice2 -0.9 u_slice3 -0.3
   block clock trim: round 1, target 635.4 ps: u_slice0 +12.5 u_slice1 +7.0 u_slice2 -0.9 u_slice3 -0.3
   block clock trim: round 2, target 635.4 ps: u_slice0 +9.2 u_slice1 +3.9 u_slice2 -0.9 u_slice3 -0.3
   block clock trim: round 3, target 635.4 ps: u_slice0 +5.8 u_slice1 +0.7 u_slice2 -0.9 u_slice3 -0.3
   block clock trim: round 4, target 635.4 ps: u_slice0 +1.6 u_slice1 +0.7 u_slice2 -0.9 u_slice3 -0.3
   block clock trim: 0 stages added, 7 swapped to BUFx2_ASAP7_75t_SL

Round 0 is measured after legalization, and ``u_slice0`` stood 16.3 ps late of the target there. Each swap moved a
slice by 3.3 to 4.2 ps (one swap on ``u_slice1`` read 0.8 ps the other way after legalization). At the stage's end
(after timing repair and the last legalization) ``clock_chains.tcl`` read the pins at 312.4, 308.8, 308.9 and
308.0 ps, 4.4 ps apart, and the slices' registers 7.0 to 11.4 ps under the top's mean of 646.5 ps. With run 15's 2.7
to 8.9 ps from there to the routed figure, the aim of -14 ps would read about -8 to -2 ps routed, and the committed
-8 ps about -2 to +4 ps; these are estimates until a routed run reads them. At FF (``PROBE_CORNER=FF``) the pins read
188.5, 185.7, 184.3 and 184.2 ps and the slices' registers, with the FF view's 195.9 ps, +0.1 to -4.2 ps against the
top's mean of 384.3 ps.

The tree stage took 947 s and left setup at +3.2 ps (run 15: +21.3 ps); its worst path ends at a clock gate's enable
in ``g_ingress[0]`` and passes an HB4xp67 hold buffer of 81 ps on a scan flop's output net (which of the three hold
passes added it was not traced). The slices' ports are not on it. The global route left no overflow
after 3 extra iterations, and after its repair setup read +31.9 ps (run 15's trial of 7b79b95, without the trim:
+31.2 ps), cell area 9,935.0 um2, utilization 87.77%.

Slice, run 16
-------------

``make signoff`` began at 10:09:51 (UTC). Stage times: synthesis 21 s, placement 1 minute 55 s, the tree 2 minutes
30 s, the route stage 39 minutes 31 s, the ECO 29 minutes 30 s (74 new or resized cells, 148 nets routed again; its
second round routed again the nets of one pin without an access point and ended with no marker), the final stage 49 s.
Its views were written at 11:24, 1 hour 14 minutes after the start.

The slice's ``signoff run -j 6 signoff/fpr_slice.toml`` ran beside the top's build and took 16 minutes: SIGNOFF OPEN
with 27 checks passed and only the mutant score open (24 of 30 against 26, its pending row). Its ``record`` check
passed against ``runs/signoff.csv``. The figures equal run 13's and run 15's: setup +44.6 ps at SS and hold +9.7 ps
at FF (func), utilization 52.00% (51.997%), cell area 3,888.0 um2, 26,213 placed cells, die 14,299.6 um2, IR drop
0.93% (estimate), DRC and LVS clean.

Top, run 16
-----------

(filled from the run)
