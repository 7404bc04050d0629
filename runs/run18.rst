Run 18: release 1.1, the clock and hold recovery
================================================

Run 18 is ``make signoff`` from a clean clone of commit f40edd9, begun at 02:07:26 (UTC). Both levels synthesize the
RTL of commit 3c0c506. Routing used 8 threads and every other stage 4; the slice's sign-off run used ``-j 6`` and the
top's ``-j 8``. Against run 17 (fb4fb7b) the flow changed as follows, each change with its trials in
``runs/run18_trials/README.rst``:

- d5648a0: scan chains ordered by clock leaf within each arrival bin; the top's tree-stage hold margins set from run
  17's measured hold movement (register data 10 ps, scan hops on one leaf 10 ps, other hops 18 ps); the ECO run in
  the route stage's own session, its routed database extracted by a child session; the slice's group gates cloned at
  their clusters (at most 20 registers within 40 um, ICGx5), the root gate clocked from the port's net and the tree
  builder's delay chain on the ungated branch trimmed; the slice's outline derived again at 52% (die 127.926 x 108.0
  um).
- 5429cb5: a test-enable buffer for each gate's copies, the slice's core M5 straps at 2.7 um, the ICGx8DC root gate.
- 6e967d7: the slices' clock pins off the top's port net while its tree is built, back on it through a driver at each
  pin; eight advance passes for late gated groups.
- f40edd9: the slices' trim at the top in half-stage steps both ways.

An earlier ``make signoff`` at 59cafb6 began at 01:32 and was stopped at 02:00 during the slice's route stage, when
the top's tree trials L0 to L6 had shown the change of 6e967d7 and f40edd9; its outputs were deleted.

Slice, run 18
-------------

The slice's stages: synthesis 12 s, floorplan 6 s, placement 1 minute 8 s, the tree 1 minute 43 s, the route stage
with its ECO 28 minutes 1 s, the final stage 34 s, the GDS 2 s and the views 47 s. The slice repeated trial 18f
(the same flow on the same inputs) in every figure read below.

- Tree stage: 153 clones of the 28 group gates (ICGx5) and 28 test-enable buffers; the root gate (ICGx8DC) on the
  port's net; gated groups aimed at 289.4 ps, means 275.6 to 299.7 ps with 2 delay buffers; 858 hold cells; setup
  +20.9 ps; 51.83%.
- Route stage: detailed route 10,509, 1,634, 1,368, 24, 3, 3 and 0 violations over seven passes. The ECO in the
  route stage's session read the extraction, changed 5 cells, released 10 nets, left no GCell over capacity in the
  incremental global route and routed them to 0 router markers (182, 10, 3 and 0 violations over four passes), in
  562 s.
- Final: setup +31.3 ps at SS, hold +10.2 ps at FF, 23,052 placed cells, cell area 3,627.1 um2 (run 17: 26,213 and
  3,888.0 um2), 51.84%, die 127.926 x 108.0 um (13,816 um2; run 17 127.926 x 111.78 um, 14,300 um2).
- Views: register insertion from the pin 217.7 ps at SS, 165.3 ps at TT, 135.7 ps at FF (run 17: 327.1, 243.5 and
  195.9 ps).

Its sign-off inside ``make signoff`` (``signoff run -j 6 signoff/fpr_slice.toml``, beside the top's build, ending at
02:50): SIGNOFF OPEN, 26 passed, open ``mutants`` (24 of 30 against 26, its pending row) and ``record`` (the figures
that the recovery moved, its pending row). IR 0.39% on VDD and 0.45% on VSS against 1%, port skew 14.3 ps at SS in
functional mode, clock slew 52.9 ps at TT, DRC clean on the windows drawn, LVS and equivalence clean.

``signoff run -j 6 signoff/fpr_slice.toml --record --out build/signoff_record/fpr_slice`` (02:54 to 03:05, 645.6 s,
8.0 GB) wrote 20 figures into ``runs/signoff.csv`` and failed ``record`` on the pending row alone ("nothing fails
under the pending row fpr_slice:record: remove the row"). The figures and the row's removal are commit 4fa3ce5, to
which the clone was moved at 03:06 (it changes records, trial scripts, ``scripts/route_correlation.py``, the CSV
and the pending list, none of which a stage reads).

``signoff run -j 6 signoff/fpr_slice.toml --release --out build/signoff_release/fpr_slice`` (03:06 to 03:17):
SIGNOFF FAIL, 27 passed, ``record`` passed (22 of 22), ``mutants`` failed: a release admits no open item, and the
mutant score (24 of 30 against 26) is open.

Top, run 18
-----------

The top's stages: synthesis 19 s, floorplan 10 s, placement 6 minutes 4 s, the tree 7 minutes 12 s, the route stage
with its ECO 2 hours 9 minutes 22 s, the final stage 1 minute 25 s and the GDS 7 s. The GDS was written at 05:04, 2 hours
57 minutes after the start. The die is 272.106 x 288.36 um (78,464 um2), 7.56 um lower than run 17's
with the slice's new outline, with the same spine (68.04 um) and channels (11.916 um).

- Tree stage: the slices' clock pins off the port's net while the tree was built; gated groups aimed at 399.2 ps (run
  17: 647.7 ps), means 384.6 to 431.0 ps after eight advance passes and 18 delay buffers; the slices' pins 126.9 to
  183.8 ps when put back on the port's net, delayed to 184.0 to 201.7 ps; 48 port-register delay buffers (24 early
  registers in 11 leaf nets); the trim left the slices +0.4, +0.7, -0.0 and +0.1 ps from their target (5 stages
  swapped, 2 taken out); hold cells 3,739, 575 and 535, 4,849 in all; setup +25.0 ps; 86.03%.
- Global route: no overflow after its extra iterations, 479 hold cells more (1, 38 and 440), setup +27.7 ps, 59,875
  instances, cell area 8,950.6 um2, 86.27%.
- Detailed route: 31,502, 7,028, 6,097, 392, 43, 29, 29 and 0 violations over eight passes.
- ECO in the route stage's session: the extraction read hold +3.5 ps at FF and setup +19.4 ps at SS; 57 hold buffers
  for 76 endpoints under the margin, 114 nets released, no GCell over capacity, and the router in the same session
  routed them to 0 markers (645, 38, 9 and 0 violations over four passes; ``eco: routed in the route stage's
  session``), 2,273 s.
- Final (the flow's extraction): setup +19.5 ps at SS, hold +9.8 ps at FF, 86.28%.

Top sign-off
~~~~~~~~~~~~

``signoff run -j 8 signoff/fpr_top.toml`` inside ``make signoff`` (05:04 to 05:33): SIGNOFF FAIL, 26 passed,
``electrical`` failed, ``levels`` open (its pending row) and ``record`` open (its pending row, the moved figures).
The IR feed points in ``signoff/fpr_top.toml`` were generated again from this run's floorplan (126df27) before the
top's sign-off began; the file had held run 17's points, 3.78 um higher on the new die.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 122 s
           fail slew/func/SS: 5 pins over; worst wire13513/A 0.3434 ns (at most 0.32), _73559_/CLK 0.3274 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire13513/A 0.3313 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire13513/A 0.3258 ns (at most 0.32)
   SIGNOFF FAIL fpr_top (not signed off): 26 passed; failed: electrical; open: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The five pins at SS (the same in shift mode), read on the final database:

- ``wire13513/A``, 343.4 ps: a scan-input path. ``scan_in[19]`` reaches the head of its chain,
  ``g_ingress[1].u_ingress.stage1_port[10]``, through a hold buffer and a chain of five long-wire buffers; the net
  from ``wire13514`` at the south port (131.76, 2.43 um) to ``wire13513`` at (17.44, 111.24 um) spans 223 um with
  33.1 fF on one BUFx6f.
- ``_73559_``, ``_73556_``, ``_73560_`` and ``_73557_`` CLK, 320.6 to 327.4 ps: clock gates on
  ``clknet_1_0_0_clk_core``, a level-1 net of the top's tree, on which the eight advance passes had put 27 gate and
  delay-buffer inputs (111.8 fF) up to 113 um from its BUFx12 (``_73559_`` at (10.53, 155.79) um, the driver at
  (97.96, 129.87) um).

Run 17's four advance passes left no pin over the limit. Top tree trial L7
(``runs/run18_trials/README.rst``) held the advance passes to the 45 um long-leaf bound on this run's placement and
left one gated group 80 ps late, so it was not taken. The miss stands in ``signoff/pending`` as
``fpr_top:electrical``.

.. list-table::
   :header-rows: 1

   * - check
     - run 17
     - run 18
   * - setup at SS / hold at FF, TT, SS (ps)
     - +12.5 / +7.4, +17.7, +23.0
     - +15.3 / +9.8, +18.3, +27.8
   * - port skew at SS / TT / FF (bound 58.8 ps)
     - 37.3 / 26.3 / 21.0 ps
     - 24.1 / 36.8 / 46.9 ps
   * - clock slew at TT (bound 60 ps)
     - 41.1 ps
     - 52.2 ps
   * - pins over the 320 ps slew limit at SS
     - 0
     - 5
   * - IR drop VDD / VSS (bound 2%, estimates)
     - 1.38% / 1.74%
     - 1.30% / 1.84%
   * - placed cells, cell area, utilization of the placeable area
     - 65,069, 9,811.5 um2, 87.78%
     - 55,514, 8,827.8 um2, 86.28%
   * - die
     - 272.106 x 295.92 um (80,522 um2)
     - 272.106 x 288.36 um (78,464 um2)
   * - DRC, LVS, routing
     - clean
     - clean (DRC on the windows that the tool drew)

The worst setup path at SS runs from the input ``ing3_hdr[121]`` into ``g_ingress[3].u_ingress.stage0_hdr[121]``
(+15.3 ps), and the worst hold path at FF from ``g_ingress[3].u_ingress.stage1_slice[1]`` to ``out_slice[1]``
(+9.8 ps), both in ``runs/fpr_top_run18_worst_setup.txt`` and ``runs/fpr_top_run18_worst_hold.txt``. Sign-off's
``clk_core`` sink mean at SS is 370.7 ps (run 17: 595.9 ps).

``make signoff`` ended at 05:45:40 with exit status 2 (``signoff: failed: signoff-fpr_top own-checks``), after 3
hours 38 minutes 14 s (``/usr/bin/time -v``: 652% of a CPU, largest resident set 25.3 GB).

``signoff run -j 4 signoff/fpr_top.toml --record --out build/signoff_record/fpr_top`` ran beside the top's sign-off
and the own checks (05:07 to 05:54): SIGNOFF FAIL, 26 passed, ``electrical`` failed as above and ``record`` on its
stale pending row alone; it wrote the top's figures into ``runs/signoff.csv`` (cell area 8,827.8 um2, die 78,464
um2, setup +15.3 ps, hold +9.8 ps, wire length 557,152 um). The figures, the record row's removal and the rows of
the two new misses are commit 1a9d0b3, to which the clone was moved at 05:56 for the top's release run.

``signoff run -j 8 signoff/fpr_top.toml --release --out build/signoff_release/fpr_top`` at 1a9d0b3 (05:56 to 06:22,
1,527 s, 10.6 GB), beside the hand-off: SIGNOFF FAIL, 27 passed, ``record`` passed (23 of 23), ``electrical`` failed
as above and ``levels`` failed on the slice's release run (a release admits no open item).

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 200 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fpr_top (not signed off): 27 passed; failed: electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
~~~~~~~~~~

``make -k own-checks`` ran beside the top's sign-off, from 05:04 to 05:45 (41 minutes); every check passed but the
clock levels:

- scan shift through the slice's 4 chains and the top's 24 (``SCAN SHIFT PASS``, every chain returning after its
  length), the four-state run (``XCHECK accepted 256 returned 256 unknown 0``), SLVT share 6.41% over the block,
  8.70% slice, 2.61% top (limit 32%);
- flat timing: func SS setup +23.3 ps (ports +35.8 ps), hold +27.8 ps; func FF hold +9.8 ps (ports +18.3 ps); shift SS
  setup +977.5 ps; shift FF hold +9.1 ps (``FLAT TIMING PASS``);
- clock levels (``CLOCK LEVELS FAIL``, bound 15 ps), filed as ``clock_levels`` in ``signoff/pending``:

.. code-block:: text

     registers           clock  count      pin     mean insertion   offset
     top              clk_core  11755      0.0    400.0     400.0     +0.0
     u_slice0         clk_core   4956    173.7    388.9     215.2    -11.1
     u_slice1         clk_core   4956    172.8    387.9     215.0    -12.1
     u_slice2         clk_core   4956    169.9    385.2     215.3    -14.8
     u_slice3         clk_core   4956    169.6    384.6     215.0    -15.4  FAIL
   (FF)
     top              clk_core  11755      0.0    245.4     245.4     +0.0
     u_slice0         clk_core   4956    108.7    239.7     131.1     -5.7
     u_slice1         clk_core   4956    107.1    238.1     131.0     -7.3
     u_slice2         clk_core   4956    109.2    240.3     131.1     -5.1
     u_slice3         clk_core   4956    108.7    239.7     131.0     -5.7

  The tree stage's trim left the slices within 0.7 ps of their target, 8 ps ahead of the top's mean
  (``clock_block_offset_ps``), an offset set from run 15, whose slices read 2.7 to 8.9 ps later routed than at the tree
  stage. In run 18, with the slices' chains fed from the port's net, routing took them 3.1 to 7.4 ps further ahead
  instead; an offset of about +5 ps would centre them on this measurement, which no run has tried.
- utilization 51.84% of the slice, channels 11.916 um (``UTILIZATION PASS``);
- idle-to-full power ratio: slice 2.60% (0.193 / 7.397 mW), top with its slices 7.69% (4.180 / 54.380 mW), at TT
  with extracted parasitics (``POWER RATIO PASS``);
- latency on both final netlists: 10 cycles from a random start and from all ones (``LATENCY NETLIST PASS``).

After the run, ``scripts/bump_sources --check`` passed on its floorplan (``make bump-sources-check`` joined the own
checks at f103db1, after the run), and ``scripts/hold_cells.tcl`` counted both levels' hold cells.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-cells`` (``scripts/hold_cells.tcl``) on the tree-stage databases, run 17's from
``runs/run18_trials/README.rst``:

.. list-table::
   :header-rows: 1

   * - class
     - slice, run 17
     - slice, run 18
     - top, run 17
     - top, run 18
   * - scan hop, launching flop on the capturing flop's clock leaf
     - 0
     - 0
     - 3,429
     - 0
   * - scan hop, another leaf below the same clock gate
     - 54
     - 2
     - 2,171
     - 321
   * - scan hop, below another clock gate
     - 2,611
     - 65
     - 6,293
     - 1,256
   * - scan input port
     - 16
     - 13
     - 9
     - 3
   * - input port
     - 332
     - 297
     - 1,932
     - 1,991
   * - functional, between gated groups
     - 493
     - 481
     - 695
     - 1,278
   * - total (area)
     - 3,506 (255.6 um2)
     - 858 (62.5 um2)
     - 14,529 (1,482.7 um2)
     - 4,849 (494.9 um2)

In the final databases (the same script on ``6_final.odb``): the slice 883 against run 17's 3,775, the top 5,728
against 15,017. The top's functional hold cells between gated groups rose with the wider spread of its groups'
means after the slices came off the tree (384.6 to 431.0 ps against the target of 399.2 ps).

Power
~~~~~

``scripts/power_ratio`` at TT over the workload window (full load) and one sweep window (idle), by sign-off's groups
(``report_power``), mW:

.. list-table::
   :header-rows: 1

   * - level
     - sequential
     - combinational
     - clock network
     - standard cells, full load
     - idle
   * - slice, run 17
     - 3.048
     - 2.496
     - 1.873
     - 7.418
     - 0.241
   * - slice, run 18
     - 3.083
     - 2.409
     - 1.906
     - 7.397 (-0.3%)
     - 0.193
   * - top with its slices, run 17
     - 21.861
     - 18.967
     - 14.704
     - 55.518
     - 4.619
   * - top with its slices, run 18
     - 22.047
     - 18.034
     - 14.317 (26.3%)
     - 54.380 (-2.0%)
     - 4.180

The aim of 10% less full-load power was missed after three attempts (the hold cells by class, the slice's cloned
gates, the top's tree with the slices off it). The hold cells taken out were most of the combinational change; the
clock network fell 0.387 mW at the top, though the top's registers' insertion fell by 236 ps, because the delay
stages that the slices off the tree took out were a small part of it, and the leaf nets and the registers' own
clock pins (in the sequential group) stay with the 31,664 registers.

The worst setup paths and the setup lost after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/run18_trials/worst_setup.tcl`` on both final databases with their SPEF (func, SS): the slice's worst 20
endpoints all start at ``compare_same_set[0]`` (+31.3 to +36.0 ps); 14 end in ``u_drain.job_entry`` registers and six
in clone enables (``_37561_c2``, ``_37561_c1``, ``_37561_``, ``_37561_c4``, ``_37559_c4``, ``_37540_c4``, +31.8 to
+34.9 ps), which no longer lose a gate's early clock. At the top, on the flow's extraction, 12 of the 20 worst
``clk_core`` endpoints start at ``u_slice2/res_valid`` (+19.5 to +29.3 ps: the return crossbar's ``held``, ``count``
and ``pointer`` registers, ``res_ready[0..2]``, the egress ``in_result`` registers and the clock gate ``_73565_``),
and eight at the ingress ``out_slice`` registers into the steering crossbar (+24.3 to +30.9 ps). No clock-gate
enable path loses more than the data paths beside it, so no RTL change follows from them. Sign-off's worst setup path
(+15.3 ps) is an input, ``ing3_hdr[121]``, whose budget counts from the mean port-register clock.

``scripts/route_correlation.py build/fpr_top/reports --paths`` on the tables and paths that the ECO wrote in the route
stage's session: over 25,305 endpoints the change from global route to extraction spread from -52.5 to +183.4 ps
(median +0.9 ps, 10% at -16.3 ps or less), the worst endpoint going from +27.7 to +19.4 ps. Of the 22 clocked paths
reported on both, the six from ``u_slice2/res_valid`` saw the launching clock move by -18.7 ps and the capturing top
registers by -22.7 to -25.9 ps, so each lost 4 to 7 ps in the clocks; their data cells added 0 to 7 ps and their
wires' own delay moved by 0.2 ps or less. The 14 from the register port's inputs through hold buffers moved by -11.7
ps at launch and -11.4 to -12.8 ps at capture, and their hold buffers added up to 7.5 ps. The top's clock network reads faster extracted than on the global routes, while a slice's
insertion below its pin is fixed by its extracted view, so the paths out of the slices lose the difference. Why the
extraction reads the top's clock arrivals 12 to 38 ps earlier than the global route's estimate (layer assignment or the
per-layer RC against the extraction rules) was not traced, and the detailed router's detours were not measured. The
slice gained: its worst endpoint went from +28.5 to +31.3 ps.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUN="top run 18, slice run 18"`` and ``make handoff-check`` ran from a second clone of 126df27
whose ``build/`` is run 18's, beside the top's record and release runs (05:43 to 06:11, 28 minutes 24 s; the bench
activity 365 s, the scan-shift activity 753 s). The read-back passed::

   insertion SS: clk_core 388.1 ps, clk_reg 127.6 ps
   insertion TT: clk_core 292.2 ps, clk_reg 94.9 ps
   insertion FF: clk_core 239.7 ps, clk_reg 76.4 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff

Scan shift at TT (1,000 cycles at 10 ns, random data, every chain returning its data): standard cells 14.884 mW
(internal 8.948, switching 5.664, leakage 0.272 mW; run 17: 16.536 mW) and macros 24.563 mW (estimate). The
Liberty views' energy a ``clk_core`` cycle: 240.4 pJ at SS, 252.1 pJ at TT, 272.1 pJ at FF (run 17: 241.5, 253.5
and 274.0 pJ).

Not run
~~~~~~~

The DRC deck ran on the windows that sign-off drew, not on the whole die. The table read-cycle path
(``make read-cycle-path``) was not measured again on run 18. The top's electrical miss and the clock levels were not
repaired by an ECO on the routed database; both need the tree stage, and no second whole run fitted in the session.
