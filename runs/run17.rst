Run 17: clean rebuild with the long-leaf taps
=============================================

Run 17 is ``make signoff`` from a clean clone of commit fb4fb7b, with no change to the clone while it ran. Against run
16 (789dc07) only the top's tree file changed (``flow/fpr_top/clock.tcl``): the long-leaf repair's buffer chains are
tapped up the tree. Both levels synthesize the RTL of commit 3c0c506. Routing used 8 threads and every other stage 4;
the slice's sign-off run used ``-j 6`` and the top's ``-j 8``.

Why the taps
------------

Run 16's top failed sign-off's port skew at SS alone: 61.0 ps against 58.8 ps at
``g_ingress[0].u_ingress.out_request[97]``, the head of scan chain 20, at 654.7 ps against the mean of 593.7 ps. Its
clock runs from its gated group's leaf buffer ``clkbuf_4_14__f__40683_`` through two BUFx3 SLVT of the tree stage's
long-leaf repair (``repair_clock_nets -max_wire_length 45``), which goes in after the tree builder balanced the leaves.
``runs/run17_trials/late_ports.tcl`` on run 16's tree database (placement parasitics, SS) reads the same: the
clock mean 649.9 ps, the 1,279 port registers from 639.5 to 706.9 ps, ``out_request[97]`` the latest by 29.6 ps, placed
51 um east of its leaf buffer and behind the chain:

.. code-block:: text

   LATE g_ingress\[0\].u_ingress.out_request\[97\]$_SDFF_PN0_        706.9 at 87.7 158.5 net net7878
      wire7879                                 BUFx3_ASAP7_75t_SL     at 64.4 167.1 out 702.75 fanout 3
      max_length7880                           BUFx3_ASAP7_75t_SL     at 37.1 158.5 out 672.32 fanout 2
      clkbuf_4_14__f__40683_                   BUFx12_ASAP7_75t_L     at 36.6 159.0 out 646.78 fanout 6
      clkbuf_3_7_0__40683_                     BUFx12_ASAP7_75t_L     at 32.4 157.7 out 619.44 fanout 3
      clkbuf_0__40683_                         BUFx12_ASAP7_75t_L     at 50.2 160.4 out 580.68 fanout 9
      _73561_                                  ICGx1_ASAP7_75t_L      at 50.6 160.1 out 547.03 fanout 2

No delay buffer makes a register earlier, and the gated groups' balancing works on group means, so a chain's
registers stay late of their own leaf. The fix (``retap_long_leaves`` in ``flow/fpr_top/clock.tcl``, right after the
long-leaf repair) takes each chain of new buffers whose first buffer hangs on a tree buffer's net, compares its
registers' mean with the registers on that leaf, and moves the chain's input up the tree, through tree buffers only
(never across a clock gate) and only to a net whose driver stands within the same 45 um of the chain's first buffer,
to the net whose arrival (the leaf driver's output against the upper driver's) puts the chain nearest its leaf. The
move is made only if it leaves the chain within the 15 ps balancing tolerance or halves its lateness. Early registers
that this makes are then handled by the gated groups' balancing and, for port registers, by the port-register pass
after the scan reorder.

Trial on run 16's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/run17_trials/cts.sh`` ran the tree stage of fb4fb7b on run 16's ``3_place.odb`` with run 16's slice views
(794 s). Its new lines:

.. code-block:: text

   long-leaf taps: wire7870, 8 registers 26.6 ps after their leaf's 1, left on clknet_4_7_0_clk_core_regs
   long-leaf taps: max_length7873, 4 registers 32.3 ps after their leaf's 4, left on clknet_4_9_0_clk_core_regs
   long-leaf taps: max_length7877, 3 registers 99.5 ps after their leaf's 9, from clknet_4_12_0_clk_core_regs to clknet_1_1_0_clk_core_regs (14.3 ps by the arrivals)
   long-leaf taps: wire7878, 1 registers 29.6 ps after their leaf's 11, from clknet_4_6__leaf__40683_ to clknet_3_3_0__40683_ (-1.6 ps by the arrivals)
   long-leaf taps: max_length7880, 2 registers 50.0 ps after their leaf's 4, from clknet_4_14__leaf__40683_ to clknet_0__40683_ (-16.9 ps by the arrivals)
   long-leaf taps: 16 chains, 3 moved up the tree

Eleven of the 16 chains hang on nets with no register of their own (trunk nets or nets of macro and slice pins) and
were left. ``wire7870`` and ``max_length7873`` found no upper driver within 45 um. The port-register pass then
delayed 24 early port registers in 12 leaf nets with 51 buffers (run 16: 23 in 11 with 49), the slices' trim
converged as in run 16 (2 stages added, 11 swapped), and the hold passes inserted 8,934, 5,008 and 587 buffers (run 16:
8,929, 5,004, 589). At the stage's end ``late_ports.tcl`` read the clock mean at 650.1 ps and the port registers from
639.5 to 684.1 ps (run 16: 706.9 ps), so the latest port register stands 34.0 ps after the mean in place of 57.0 ps;
run 16's sign-off read 61.0 ps where this reading gave 57.0 ps. The stage ended with setup at +14.0 ps (run 16: +3.2
ps), its worst path again through an HB4xp67 hold buffer (76.4 ps) into a crossbar queue register clocked at 574.2 ps.
``grt.sh`` (global route with its repair, 849 s) left no overflow after 2 extra iterations; setup +26.9 ps (run 16:
+32.9 ps), cell area 9,941.8 um2, utilization 87.78%.

Sign-off's sink mean against the clock-level script's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 left sign-off's ``clk_core`` sink mean at SS (593.7 ps over 11,755 sinks) 40 ps under the top's mean of
``scripts/clock_levels`` (633.8 ps) on the same database unexplained. ``runs/run17_trials/sink_mean.tcl`` on run 16's
final top with its SPEF reads the register clock pins with and without the environment's derates (5% late on cells
and nets):

.. code-block:: text

   DERATED 11763 sinks mean 633.7088 max 698.0151
   UNDERATED 11763 sinks mean 603.5322 max 664.7764

So 30.2 ps of the 40 ps are the late derate, which the script's arrivals carry and sign-off's sink table does not. The
remaining 9.8 ps (and 10.0 ps at the latest sink, 664.8 ps against sign-off's 654.7 ps) were not traced; the sets
differ by 8 pins (11,763 against 11,755), too few to move the mean by that much.

Slice, run 17
-------------

``make signoff`` began at 15:39:30 (UTC). The slice repeated run 16 exactly: its final netlist and its views are
byte for byte those of run 16. Stage times: synthesis 14 s, placement 1 minute 22 s, the tree 2 minutes 3 s, the
route stage 29 minutes 1 s, the ECO 21 minutes 53 s (74 new or resized cells, 148 nets routed again, 0 router
markers), the final stage 38 s. Its views were written at 16:36, 57 minutes after the start (run 16: 1 hour 14
minutes, with less else on the machine).

The slice's ``signoff run -j 6 signoff/fpr_slice.toml`` ran beside the top's build (16:36 to 16:47): SIGNOFF OPEN with
27 checks passed and only the mutant score open (24 of 30 against 26, its pending row). Its figures equal run 16's:
setup +44.6 ps at SS, hold +9.7 ps at FF, cell area 3,888.0 um2, die 14,299.6 um2, utilization 52.00%.

Top, run 17
-----------

Stage times: synthesis 21 s, floorplan 11 s, placement 7 minutes 34 s, the tree 12 minutes 17 s, the route stage 1
hour 29 minutes 55 s (8 passes: 31,321, 6,815, 5,678, 262, 7, 5, 5, 0 markers), extraction 28 s, the ECO 2 minutes
38 s, the final stage 1 minute 26 s and the GDS 7 s. The GDS was written at 18:30, 2 hours 51 minutes after the start.

The tree stage's database is byte for byte the trial's, so its log lines are those quoted above. Global route left no
overflow after 2 extra iterations, and its repair ended with setup +26.9 ps. After extraction the ECO stage found no
hold miss and setup at +12.5 ps, changed no cell and passed the routed top on (``eco: no cell changed, the routed
database is passed on``).

``make signoff`` ended at 19:10:42 with exit status 2 (``signoff: failed: signoff-fpr_top``), after 3 hours 31
minutes 11 s (``/usr/bin/time -v``: 641% of a CPU, largest resident set 24.1 GB, the top's route stage).

Top sign-off
~~~~~~~~~~~~

``signoff run -j 8 signoff/fpr_top.toml`` ran from 18:31 to 18:56, beside the own checks: SIGNOFF FAIL, 27 checks
passed, ``clocks`` failed on the pending row alone, ``levels`` open. Every clocks item passed, so the row
``fpr_top:clocks`` had become stale:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 668 s
           fail pending/*: nothing fails under the pending row fpr_top:clocks: remove the row
   SIGNOFF FAIL fpr_top (not signed off): 27 passed; failed: clocks; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The items behind it:

.. code-block:: text

   pass port_skew/func/SS/clk_core 0.037335 ns (at most 0.0588), u_steer_xbar.u_crossbar.g_source[1].entry_data[538]$_DFF_P_/CLK at 0.6332, mean 0.5959; 0 of 1279 port registers over
   pass port_skew/func/TT/clk_core 0.026331 ns (at most 0.0588), g_ingress[2].u_ingress.stage0_busy$_SDFF_PN0_/CLK at 0.4698, mean 0.4435; 0 of 1279 port registers over
   pass port_skew/func/FF/clk_core 0.020967 ns (at most 0.0588), g_ingress[2].u_ingress.stage0_busy$_SDFF_PN0_/CLK at 0.3782, mean 0.3572; 0 of 1279 port registers over
   pass slew/func/TT 41.082 ps (at most 60), u_steer_xbar.u_crossbar.g_source[1].read_pointer[1]$_SDFFE_PN0P_/CLK; 0 of 11840 pins over

The latest port register at SS is one of the steering crossbar's registers that the trial showed at 684.1 ps, the
latest after the taps. Its ``record`` check passed against run 16's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 16
     - run 17
   * - setup at SS / hold at FF, TT, SS (ps)
     - +26.8 / +7.4, +19.3, +29.8
     - +12.5 / +7.4, +17.7, +23.0
   * - port skew at SS / TT / FF (bound 58.8 ps)
     - 61.0 / 44.7 / 35.1 ps, one register over at SS
     - 37.3 / 26.3 / 21.0 ps
   * - clock slew at TT (bound 60 ps)
     - 44.4 ps
     - 41.1 ps
   * - IR drop VDD / VSS (bound 2%, estimates)
     - 1.39% / 1.75%
     - 1.38% / 1.74%
   * - placed cells, cell area, utilization
     - 64,836, 9,787.1 um2, 87.75%
     - 65,069, 9,811.5 um2, 87.78%
   * - DRC, LVS, routing
     - clean
     - clean (DRC on the windows that the tool drew)

The worst setup path at SS runs from ``u_slice2`` into the enable of the clock gate ``_73499_`` (+12.5 ps), and the
worst hold path at FF from ``g_ingress[0].u_ingress.stage1_key[59]`` to ``out_request[59]`` (+7.4 ps), both in
``runs/fpr_top_run17_worst_setup.txt`` and ``runs/fpr_top_run17_worst_hold.txt``. Setup fell by 14.3 ps against run
16, whose worst path ended in the return crossbar (``u_slice2`` to ``queue_data[759]``). Run 16 went from +3.2 ps at the tree stage
to +32.9 ps after global route and +26.8 ps after extraction, and run 17 from +14.0 ps to +26.9 ps and +12.5 ps, so
the loss came with detailed routing and extraction. Its cause was not traced.

Own checks
~~~~~~~~~~

``make -k own-checks`` ran beside the top's sign-off, from 18:31 to 19:10, and every check passed:

- scan shift through the slice's 4 chains and the top's 24 (``SCAN SHIFT PASS``), the four-state run (``XCHECK
  accepted 256 returned 256 unknown 0``), SLVT share 5.71% over the block, 7.76% slice, 2.40% top (limit 32%);
- flat timing: func SS setup +19.5 ps (ports +25.0), hold +23.0 ps; func FF hold +7.4 ps (ports +9.1 ps); shift SS
  setup +962.2 ps; shift FF hold +7.4 ps (``FLAT TIMING PASS``);
- clock levels (``CLOCK LEVELS PASS``, bound 15 ps):

.. code-block:: text

     registers           clock  count      pin     mean insertion   offset
     top              clk_core  11755      0.0    636.1     636.1     +0.0
     u_slice0         clk_core   4956    304.3    636.0     331.7     -0.1
     u_slice1         clk_core   4956    300.2    631.7     331.5     -4.4
     u_slice2         clk_core   4956    304.3    636.0     331.6     -0.2
     u_slice3         clk_core   4956    300.8    632.4     331.6     -3.7
   (FF)
     top              clk_core  11755      0.0    380.4     380.4     +0.0
     u_slice0         clk_core   4956    184.0    380.8     196.9     +0.4
     u_slice1         clk_core   4956    180.4    377.1     196.7     -3.2
     u_slice2         clk_core   4956    186.4    383.2     196.8     +2.8
     u_slice3         clk_core   4956    183.5    380.3     196.8     -0.0

- utilization 52.00% of the slice, channels 11.916 um (``UTILIZATION PASS``);
- idle-to-full power ratio: slice 3.25% (0.241 / 7.418 mW), top with its slices 8.32% (4.619 / 55.518 mW), at TT
  with extracted parasitics (``POWER RATIO PASS``);
- latency on both final netlists: 10 cycles from a random start and from all ones (``LATENCY NETLIST PASS``).

Sign-off at 73ea040
~~~~~~~~~~~~~~~~~~~

The row ``fpr_top:clocks`` was removed in 73ea040, which changes ``signoff/pending`` and files that no stage reads, and
the clone was moved to that commit after ``make signoff`` had ended. ``signoff run -j 8 signoff/fpr_top.toml --out
build/signoff_rerun/fpr_top`` then ran on the same databases (19:13 to 19:40, 26 minutes 28 s):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 724 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN fpr_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

A third run, ``signoff run -j 8 signoff/fpr_top.toml --record --out build/signoff_record/fpr_top`` (19:42 to 20:08,
SIGNOFF OPEN, ``levels`` open), wrote run 17's figures into ``runs/signoff.csv`` (cell area 9,811.5 um2, setup
+12.5 ps, hold +7.4 ps, wire length 556,754 um), which is committed.

So no check of either level fails on run 17's databases. The slice's mutant score, three attempts after it was
filed, is the one open item, and it holds the top's ``levels`` check open, so neither level is signed off.

Hand-off of run 17
~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN="top run 17, slice run 17"`` and ``make handoff-check`` ran from a second clone of 990d2b8
whose ``build/`` is run 17's, beside the own checks and the sign-off run at 73ea040, and took 29 minutes 39 s (the
bench activity 370 s, the scan-shift activity 785 s). This is the first hand-off with the scan-shift power
(``scripts/shift_power``, 41d26e1) in its power view. The read-back passed::

   insertion SS: clk_core 622.0 ps, clk_reg 127.6 ps
   insertion TT: clk_core 463.2 ps, clk_reg 94.8 ps
   insertion FF: clk_core 373.5 ps, clk_reg 76.2 ps
   HANDOFF CHECK PASS: 24 views read back from build/handoff

The scan-shift figures at TT (1,000 cycles at 10 ns after a fill of 1,680 cycles, random data, every chain returning
its data after its length): standard cells 16.536 mW (internal 10.357, switching 5.891, leakage 0.287 mW) and macros
24.564 mW (estimate). Its self-test (``make shift-power-selftest``, on run 16's databases) failed a run with
``scan_en`` held low on all 24 chains before any power was read, as it should. The shift figure counts shift cycles
only, from a zero-delay simulation with one seed of random data, so it has no capture cycle and no glitch power.

Not run
~~~~~~~

The DRC deck ran on the windows that sign-off drew (168 of the top's 840 and 36 of the slice's 156), not on the whole
die. No ``--release`` run was made. The loss of 14.4 ps of setup between the top's global route and its extraction
was not traced.
