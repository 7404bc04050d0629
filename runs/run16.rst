Run 16: clean rebuild with the fixed scan-hop pass and the slices' clock trim
=============================================================================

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

Stage times: synthesis 30 s, placement 10 minutes 22 s, the tree 16 minutes 35 s, the route stage 2 hours 3 minutes
39 s (8 passes: 24,480, 6,144, 5,210, 314, 9, 1, 1, 0 markers), extraction 39 s, the ECO 3 minutes 58 s, the final
stage 2 minutes 3 s and the GDS 12 s. The top's GDS was written at 14:04, 3 hours 55 minutes after the start.

The tree stage's balancing pass aimed the slices at 641.9 ps and put their pins at 317.4, 316.9, 305.6 and 306.8 ps,
as in run 15; the port registers' balancing added 49 delay buffers (mean 647.6 ps). The trim then read, against its
target of 641.4 ps:

.. code-block:: text

   block clock trim: round 0, target 641.4 ps: u_slice0 +10.3 u_slice1 +0.2 u_slice2 -6.9 u_slice3 -6.3
   block clock trim: round 1, target 641.4 ps: u_slice0 +6.5 u_slice1 +4.8 u_slice2 +16.5 u_slice3 +12.7
   block clock trim: round 2, target 641.4 ps: u_slice0 +3.2 u_slice1 +1.0 u_slice2 +12.3 u_slice3 +9.0
   block clock trim: round 3, target 641.4 ps: u_slice0 -0.2 u_slice1 +1.0 u_slice2 +8.0 u_slice3 +5.5
   block clock trim: round 4, target 641.4 ps: u_slice0 -0.2 u_slice1 +1.0 u_slice2 +4.7 u_slice3 +2.4
   block clock trim: round 5, target 641.4 ps: u_slice0 -0.2 u_slice1 +1.0 u_slice2 +1.2 u_slice3 +2.4
   block clock trim: 2 stages added, 11 swapped to BUFx2_ASAP7_75t_SL

The hold passes inserted 8,929 buffers, then 5,004 in the scan-hop pass (``scan hops: 11840 scan inputs held to 30
ps``) and 589 in the input-port pass; the stage ended with setup at +3.2 ps, as in the trial. Global route left no
overflow after 2 extra iterations; after its repair setup read +32.9 ps, cell area 9,917.3 um2 and utilization
87.75%. The flow's extraction of the routed top read setup +26.8 ps and hold +7.4 ps over SS and FF, and the ECO
stage then changed no cell and passed the routed database on (``eco: no cell changed, the routed database is passed
on``), with no detailed routing, where runs 14 and 15 were stopped in this stage.

Totals
~~~~~~

``make signoff`` ended at 14:58:55 with exit status 2 (``signoff: failed: signoff-fpr_top``), after 4 hours 49
minutes 3 s (``/usr/bin/time -v``: 655% of a CPU, largest resident set 23.9 GB, the top's route stage). Running
the slice's sign-off beside the top's build and the own checks beside the top's sign-off saved about 1 hour against
run 15's order.

Own checks
~~~~~~~~~~

``make -k own-checks`` ran beside the top's sign-off, from 14:04 to 14:58, and every check passed:

- scan shift through the slice's 4 chains and the top's 24 (``SCAN SHIFT PASS``), the four-state run (``XCHECK
  accepted 256 returned 256 unknown 0``), SLVT share 5.78% over the block, 7.76% slice, 2.59% top (limit 32%);
- flat timing: func SS setup +31.1 ps (ports +39.2), hold +26.4 ps; func FF hold +7.4 ps (ports +9.9 ps); shift SS
  setup +970.3 ps; shift FF hold +7.4 ps (``FLAT TIMING PASS``);
- clock levels (``CLOCK LEVELS PASS``), which removed its own pending row.

.. code-block:: text

     registers           clock  count      pin     mean insertion   offset
     top              clk_core  11755      0.0    633.8     633.8     +0.0
     u_slice0         clk_core   4956    303.2    634.9     331.7     +1.1
     u_slice1         clk_core   4956    299.0    630.6     331.6     -3.2
     u_slice2         clk_core   4956    301.2    632.8     331.6     -1.1
     u_slice3         clk_core   4956    301.8    633.3     331.5     -0.5
   (FF)
     top              clk_core  11755      0.0    378.4     378.4     +0.0
     u_slice0         clk_core   4956    182.9    379.8     196.8     +1.4
     u_slice1         clk_core   4956    179.5    376.3     196.8     -2.0
     u_slice2         clk_core   4956    184.0    380.8     196.8     +2.4
     u_slice3         clk_core   4956    183.9    380.6     196.7     +2.3

The routed figures at SS lie inside the trial's estimate for the -8 ps aim (-2 to +4 ps).

- utilization 52.00% of the slice, channels 11.916 um (``UTILIZATION PASS``);
- idle-to-full power ratio: slice 3.25% (0.241 / 7.418 mW), top with its slices 8.30% (4.608 / 55.514 mW), at TT
  with extracted parasitics (``POWER RATIO PASS``);
- latency on both final netlists: 10 cycles from a random start and from all ones (``LATENCY NETLIST PASS``).

Top sign-off
~~~~~~~~~~~~

``signoff run -j 8 signoff/fpr_top.toml`` began at 14:04, beside ``make -k own-checks``, and took 36 minutes:
SIGNOFF FAIL, 26 checks passed, ``clocks`` and ``record`` failed, ``levels`` open. The tool's lines:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1059 s
           fail port_skew/func/SS/clk_core: 0.060988 ns (at most 0.0588), g_ingress[0].u_ingress.out_request[97]$_SDFF_PN0_/CLK at 0.6547, mean 0.5937; 1 of 1279 port registers over
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 9787.1, recorded as 9290.8 (within 186)
           fail setup_slack_ns: 0.026767, recorded as 0.002609 (within 0.0235)
   SIGNOFF FAIL fpr_top (not signed off): 26 passed; failed: clocks, record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 15, trial
     - run 16
   * - setup at SS / hold at FF, TT, SS (ps)
     - +20.0 / +6.1, +14.7, +24.6
     - +26.8 / +7.4, +19.3, +29.8
   * - port skew at SS / TT / FF (bound 58.8 ps)
     - 55.4 / 40.5 / 31.9 ps
     - 61.0 / 44.7 / 35.1 ps, one register over at SS (``g_ingress[0].u_ingress.out_request[97]`` in both runs)
   * - clock slew at TT (bound 60 ps)
     - 38.8 ps
     - 44.4 ps (``csr_req[2]``)
   * - IR drop VDD / VSS (bound 2%, estimates)
     - 1.37% / 1.66%
     - 1.39% / 1.75%
   * - placed cells, cell area, utilization
     - 59,982, 9,291.4 um2, 87.11%
     - 64,836, 9,787.1 um2, 87.75%
   * - DRC, LVS, routing
     - clean
     - clean (DRC on 168 of 840 windows, as drawn by the tool)

The failing port register is the head of scan chain 20: sign-off's timing table lists its SI pin with ``scan_in[20]``
as the start point, so the scan-in port makes it a port register. Sign-off's table of clock sinks (``sink`` rows of
``timing/func/SS/sta.tsv``) holds 11,755 ``clk_core`` sinks with a mean of 593.7 ps (its ``clock_latency_ns``), 10%
under 577.4 ps, the median 594.3 ps and 90% under 610.1 ps; only two lie after 640 ps, ``out_request[96]`` and
``out_request[97]`` of ``g_ingress[0]``, at 654.7 ps. ``runs/run16_trials/late_register.tcl`` (the routed top with
its SPEF at SS) shows their clock path: their gated group's leaf buffer ``clkbuf_4_14__f__40683_`` reaches them
through ``max_length7880`` and ``wire7879`` (BUFx3 SLVT), about 65 ps with their wires. Those are the tree stage's
long-leaf buffers (``[INFO RSZ-0048] Inserted 29 buffers in 13 nets`` at the 45 um bound), which go in before the
gated groups are balanced by their group's mean, so two registers placed away from the rest of their group stay
late of it. The port-register balancing delays only early port registers, and the scan reorder made one of the two
a chain head. Fixes to judge at the tree stage: balance the long-leaf registers within their group, or keep the
reorder's chain ends off the tree's latest sinks.

The ``record`` check compares the run with ``runs/signoff.csv``, which held run 13's top figures; the top's cell area
grew by the 5,004 scan-hop hold buffers. ``signoff run signoff/fpr_top.toml -j 8 --record --out
build/signoff_record/fpr_top`` on run 16's databases (33 minutes, the first 18 beside the own checks) then wrote run 16's 21
figures to the file (``N/A record 21 figures were written to runs/signoff.csv, not compared``); that run read the
same port skew and ended SIGNOFF FAIL on ``clocks`` alone, ``levels`` open.

Worst paths: ``fpr_top_run16_worst_setup.txt`` (``u_slice2`` into the return crossbar's queue data, +26.8 ps at SS)
and ``fpr_top_run16_worst_hold.txt`` (the steering crossbar's queue data into ``req_data[112]``, +7.4 ps at FF), and
the slice's ``fpr_slice_run16_worst_setup.txt`` and ``fpr_slice_run16_worst_hold.txt``, each the least-slack path of
sign-off's func report, unchanged. The slice's read-cycle path (``make read-cycle-path`` in the clone) is
``fpr_slice_run16_read_cycle_path.txt``, equal to run 13's (+412.0 ps, estimate). Pictures:
``fpr_top_run16_final.png`` and ``fpr_slice_run16_final.png`` (``make pictures``).
