Trials of run 19: the top's clock slew and clock levels
=======================================================

The trials behind the flow changes of run 19, which answer run 18's two new misses (``signoff/pending``:
``fpr_top:electrical`` and ``clock_levels``). Each trial ran the top's tree stage (``flow/stages/cts.tcl``, 4 threads)
on run 18's ``3_place.odb`` with run 18's slice views, from a copy of the working tree of its time; none is a
release database. Figures at the tree stage are at SS on placement parasitics. The scripts are kept as they were run
(run them from the repository's root with its ``build/`` in place).

Scripts
-------

- ``slew_probe.tcl``: the slew at SS of run 18's five pins over the limit and the worst clock-pin slews of a stage's
  database (``STAGE`` 4_cts on placement parasitics, 5_grt on its global routes, 6_final with its SPEF; ``OUT_DIR``
  the level's build folder). Its slews are printed through ``sta::time_sta_ui`` and read 1e12 times too large; the
  order and the ratios stand, and the figures below are scaled back.
- ``eco_repair_route.tcl``: the same, taken on through legalization and the incremental global route (below).
- ``eco_repair_design.tcl``: the ECO's new design-rule repair alone on a routed top (``5_route.odb`` with its SPEF),
  with the options in ``OPTS``, reporting the slew and capacitance violators before and after; nothing is routed or
  written.

Run 18's pins over the slew limit
---------------------------------

``slew_probe.tcl`` on run 18's databases, and sign-off's ``electrical`` for the routed figure:

.. list-table::
   :header-rows: 1

   * - pin
     - tree stage
     - global routes (5_grt read back)
     - sign-off at SS
   * - ``wire13513/A`` (scan input of chain 19, 223 um from its long-wire buffer)
     - not yet inserted
     - 422 ps
     - 343.4 ps
   * - ``_73559_/CLK`` (clock gate on ``clknet_1_0_0_clk_core``)
     - 246.9 ps
     - 347.4 ps
     - 327.4 ps
   * - ``_73556_/CLK``
     - 246.0 ps
     - 346.6 ps
     - 326.2 ps
   * - ``_73560_/CLK``
     - 242.9 ps
     - 341.0 ps
     - 320.9 ps
   * - ``_73557_/CLK``
     - 241.2 ps
     - 340.8 ps
     - 320.6 ps

The 16 worst clock pins of run 18's tree stage all sat on ``clknet_1_0_0_clk_core``, the level-1 net to which the
eight advance passes of ``balance_gated_groups`` had moved 27 gate and delay-buffer inputs, up to 113 um from its
BUFx12. The advances come after the tree's long-leaf repair (``repair_clock_nets -max_wire_length 45``), so nothing
bounded their wires.

``eco_repair_design.tcl`` on run 18's routed top with ``-slew_margin 10 -cap_margin 10``: before it, six pins over
320 ps at SS on the flow's own extraction (``wire13513/A`` at 343.42 ps, the four gates at 332.5 to 339.2 ps and
``_73561_/CLK`` at 320.46 ps); the repair found one slew violation and inserted one buffer on one net, and only the
five clock pins were left, since the repair leaves clock nets alone.

Top tree trials
---------------

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 18's flow
     - worst gate clock pin
     - group means
     - delay buffers
     - result
   * - run 18
     - (eight advance passes, no bound)
     - 246.9 ps
     - 384.6 to 431.0 ps
     - 18
     - tree-stage hold cells 4,849, setup +25.0 ps
   * - T19a
     - ``repair_clock_nets -max_wire_length 45`` after the advances (10 buffers in 3 nets), slices aimed at +5 ps
     - 44.9 ps
     - 385.1 to 411.0 ps
     - 52
     - hold cells 4,192, setup +35.0 ps; but the rule tables' clock trunk tapped ``u_slice2``'s pin driver, whose chain
       the trim then changed, and the slice's clock pin read 87.8 ps of slew
   * - T19b
     - each advance undone that ends over 200 ps at the gate's clock pin (8 moves undone), slices aimed at +5 ps
     - 156.1 ps
     - 384.5 to 419.4 ps
     - 33
     - not taken; stopped at the report folder before its hold repair
   * - T19c (run 19's flow, 0219a6f)
     - T19a, and no net that clocks a hardened block is a tap for the rule tables' trunk
     - 44.9 ps
     - 385.1 to 411.0 ps
     - 52
     - hold cells 4,186 (3,008 + 620 + 558), setup +26.5 ps, 85.94%; rule tables at 339.6 ps against 318.3 ps
       (run 18: 331.1 against 321.4)

The slices' trim (``trim_block_clocks``) did not settle in T19a or T19c: it ran all 12 rounds, and a change on one
slice's chain moved others by up to 24 ps, as each round's legalization moves the stacked stages. T19c ended with
the slices +0.6, +7.1, -3.3 and -3.2 ps from the aim (+5 ps over the top's register mean), against run 18's
+0.4, +0.7, -0.0 and +0.1 ps after 4 rounds.

Global route of T19c
--------------------

The route stage (``flow/stages/route.tcl``, 8 threads) on T19c's tree, stopped once its ``5_grt.odb`` was written,
and ``slew_probe.tcl`` on that database. Run 18's four gates read 53.2 to 60.9 ps (run 18: 340.8 to 347.4 ps). The
worst clock pin of the database is now the rule tables' trunk input on ``clk_core_regs`` at 178.3 ps (no register's
clock pin); sign-off's clock slew check counts the registers' clock pins. Setup +25.2 ps (run 18: +27.7 ps), 86.10%,
hold buffers of the global route's repair 15 + 26 + 131 (run 18: 1 + 38 + 440). Two signal pins stay over 320 ps on
the global routes, ``wire12818/A`` (546.8 ps) and ``wire12830/A`` (422.3 ps), both behind long-wire buffers as
run 18's ``wire13513/A`` was; the ECO's design-rule repair on the extracted parasitics is what meets them in run 19.

The ECO's repair, legalized and routed globally
-----------------------------------------------

``eco_repair_route.tcl`` takes ``eco_repair_design.tcl`` on to the ECO's next steps on run 18's routed top: the
other cells locked, ``detailed_placement``, the new buffer's nets unrouted and routed by ``global_route
-end_incremental``, then the slews on the global routes. The repair put one BUFx2 (SLVT) at (89.1, 43.5) um, over
slice ``u_slice0``; legalization moved it to (131.2, 43.5) um in the channel beside it, and the two nets then read
253.0 ps at ``wire13513/A`` and 26.4 ps at the new buffer's input.

The same cause stands behind the long wires: the long-wire buffers that ``repair_design`` puts on the straight line
between a south test port and a chain head on the west side lie over a slice, and legalization moves them to its
edges, which leaves over 200 um of wire between two BUFx6f. A repair that places its buffers along the channels was
not written; the ECO's repair on the extracted parasitics is what meets the limit.
