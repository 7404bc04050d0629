Integration notes
=================

``fpr_top`` is delivered as one hard block, 272.106 x 297.0 um in top run 21, with four copies of the hardened slice
and the four rule-table macros inside it. Headers enter on the west edge and leave on the east edge. The register
port, the test pins, the clocks and the resets enter on the south edge, in the channel between the two south slices.
Every port, field and register is specified in :doc:`interface`. These notes cover what chip integration must connect
and provide, and what the hand-off views contain.

The design is not signed off. Run 21 (release 1.3) is one clean rebuild by ``make signoff``, whose sign-off runs
were run a second time on the same databases once the pending rows of run 20 that no longer matched a failing item
were taken out. The slice's sign-off is SIGNOFF OPEN on its mutant score alone. The top's sign-off is SIGNOFF OPEN on
its ``levels`` check alone, which is held open by the slice's result. Every other check of both levels passes, port
skew (23.5 ps at SS against 58.8 ps), clock slew (33.8 ps at TT against 60 ps) and the 320 ps slew limit among them,
and every one of the project's own checks passes. The misses are listed under `Open items`_. The views described here
were written by ``make handoff`` from top run 21 and slice run 21, recorded in *Run 21: slew repair after the slice's
gate copies, and port-register chains by cluster*, and ``make handoff-check`` read all 24 of them back
(``HANDOFF CHECK PASS``). Figures that rest on the macros' typical-only views are estimates, and are marked so.

Ports
-----

The pin positions of top run 21 are in ``fpr_top.pins.csv`` and the floorplan DEF, and the table gives the range of
the pin centres. Budgets are the time left outside the block and count from the mean clock arrival at the block's
port registers. The block is timed with a BUFx2 driving each input and 5 fF on each output, and minimum delays are
0 ps. In the sign-off of top run 21 the inputs meet hold when they change at the clock edge, and the outputs change
no earlier than that edge (output hold +44.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - side and layers
     - clock
     - budget outside the block
   * - ingress, pipe P = 0 to 3
     - ``ingP_valid``, ``ingP_hdr[191:0]`` in, ``ingP_ready`` out
     - 776
     - west, y 114.5 to 182.5 um, M4 and M6
     - ``clk_core``
     - inputs arrive at most 530 ps after the clock, ``ingP_ready`` leaves 470 ps
   * - egress, pipe P
     - ``egrP_valid``, ``egrP_hdr[191:0]`` out, ``egrP_ready`` in
     - 776
     - east, y 114.5 to 182.5 um, M4 and M6
     - ``clk_core``
     - outputs leave 470 ps, ``egrP_ready`` arrives at most 530 ps after the clock
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - 83
     - south, x 130.6 to 141.0 um, M3 and M5
     - ``clk_reg``
     - 5 ns each way
   * - clocks and resets
     - ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``
     - 4
     - south, x 134.75 to 137.34 um, M5
     -
     - asynchronous, and bounded inside to one period of its own clock up to its synchronizer
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]`` in, ``scan_out[23:0]`` out
     - 50
     - south, x 130.7 to 141.4 um, M3 and M5
     - ``clk_core``, bit 23 ``clk_reg``
     - in functional mode ``scan_in`` 530 ps and ``scan_out`` 470 ps, bit 23 5 ns each way

In shift mode every port has 5 ns each way against its clock. Both header buses are valid/ready. A header transfers
at an edge where valid and ready are both high, and the sender must hold ``ingP_valid`` and ``ingP_hdr`` until it
does. ``egrP_ready`` may be held low for any time. The back-pressure then reaches ingress, where ``ingP_ready``
falls on every pipe once the slices' result buffers fill, and no header is dropped by it.

What the block expects of the chip
----------------------------------

- Only fragments (MF set or a non-zero offset) are sent to ingress. An unfragmented header is returned with code
  UNFRAGMENTED and its own port's PSID, but it takes a slice cycle and power like a fragment.
- The rule index in ``ingP_hdr`` comes from the upstream MAP rule lookup, and the destination port is read only from a
  header whose offset is 0.
- Ingress bits 191:158 are reserved and ignored. On egress, bits 191:158 and 109:106 are zero, and the context
  (bits 157:126) is returned unchanged.
- Every accepted header leaves exactly once, on the pipe it arrived on. Dropped fragments leave with codes 5 to 8 and a
  PSID of 0, and the chip decides what to do with them.
- Headers of different pipes, and of one pipe that go to different slices, can leave out of order. The ordering rules
  are given in :doc:`interface`.
- Without contention a header leaves 10 cycles after it is accepted. A parked non-first fragment leaves when its first
  fragment arrives, or with a drop code when its entry ages out.

Clocks
------

``clk_core`` runs at 850 MHz (1.176 ns) in functional mode and is the pipes' header clock. ``clk_reg`` runs at
100 MHz and is asynchronous to it, with no phase relation needed. ``clk_reg`` may run at any frequency up to that of
``clk_core``. Both run at 10 ns in shift mode. Both clocks must run whenever either reset is asserted.

The block's clock tree is built and balanced inside it. The chip delivers each clock to its pin and must place the
logic that faces the block's ports in step with the block's port registers, which are clocked at the mean
insertion delay below. The top's figures are the mean, earliest and latest arrival at its own registers from the clock
pin with an ideal input edge, written with the Liberty views (``fpr_top_CORNER.insertion.csv``, top run 21). The
slice's figure is the mean arrival at its registers from its own clock pin, written with its views from its final
database and extracted parasitics (slice run 21), and comes on top of the top's tree up to the slice's pin.

.. list-table::
   :header-rows: 1

   * - clock, level
     - SS
     - TT
     - FF
   * - ``clk_core``, top registers (mean, earliest to latest)
     - 388.4 ps (295.1 to 416.0)
     - 291.7 ps (223.2 to 314.2)
     - 237.2 ps (182.4 to 260.3)
   * - ``clk_reg``, top registers (mean, earliest to latest)
     - 126.1 ps (116.1 to 128.8)
     - 93.4 ps (86.9 to 95.5)
     - 75.0 ps (70.4 to 76.8)
   * - ``clk_core``, slice registers from the slice's pin (mean)
     - 218.2 ps
     - 165.3 ps
     - 135.3 ps

Run 20's figures were 379.6, 284.6 and 231.1 ps for the top's ``clk_core`` registers (latest 460.1 ps at SS) and
218.4, 165.5 and 135.5 ps for the slice's. At the tree stage (placement parasitics, SS) the means of the top's 74
gated groups, which hold 11,575 of its registers, spread from 390.7 to 433.2 ps.

Top run 21's tree is built with the slices' clock pins off the port's net. They are put back on it, each through a
BUFx12 at the pin (the views time the pin with a sharp edge, and its load is 17.0 fF at SS), with a delay chain ahead
of it that aims the slice's registers 5 ps after the mean of the top's ``clk_core`` registers, taking the slice's
insertion from its views, and is trimmed on the legalized placement. ``scripts/clock_levels`` on run 21 reads the
top's registers at 401.1 ps at SS and 243.0 ps at FF. The slices' registers stand 0.3 to 5.8 ps after them at SS,
and 5.0 to 6.5 ps after them at FF, within the 15 ps bound. In the top the slices' registers stand 215.7 to 215.8 ps
at SS and 130.9 ps at FF after their clock pin, against the 218.2 ps and 135.3 ps of the views. The Liberty views carry the top's side of the slices' offset in their arcs. The script's arrivals carry
the environment's 5% late derate, and the insertion figures above and sign-off's own do not.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. They may be asserted asynchronously to the clocks, and both edges take
effect through two-flop synchronizers in their own domains. The minimum low times, from :doc:`interface`, cover both
synchronizers, the slice's registered reset, one gated clock edge and the return of the register crossing to idle:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - at the nominal clocks
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - 40 ns
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 16 ``clk_core`` cycles
     - 40 ns

- A core reset loses every header in flight and every parked fragment without egress. The chip should stop ingress
  before asserting ``rst_core_n`` if that loss matters, because a header offered just before the reset takes hold can
  be accepted and then lost.
- After ``rst_core_n`` rises, the slices clear their tables and the top clears its rule tables. ``ingP_ready`` stays
  low and register accesses wait until both walks are done, which takes 256 ``clk_core`` cycles (0.3 us).
- Every rule is invalid after a core reset, so software must write the rule words again before headers can get a PSID.
  Until then headers get code NO_RULE in place of a PSID.
- A register reset alone leaves traffic and tables untouched. An access in progress is abandoned, and a write then
  takes effect only if the core side had already started it.

Register port
-------------

The register port is a four-phase handshake synchronous to ``clk_reg``. The requester drives ``reg_we``, ``reg_addr``
and ``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` is high. It then lowers ``reg_req``, and a
new request may start once ``reg_ack`` has fallen. Read data is valid while ``reg_ack`` is high. No register has a read
side effect, so an access that a reset forces the bridge to repeat is harmless. An address with no register reads 0
and ignores writes.

Each phase crosses a two-flop synchronizer, so an access takes a few ``clk_reg`` cycles, and longer while a walk holds
the acknowledge. A write to ``RULE[i]`` is written to all four rule-table copies together and holds ingress back on
every pipe while it uses their ports. After reset, software writes the 256 rule words and, where the default entry
lifetime of 1.23 to 2.47 ms does not suit, ``SWEEP_INTERVAL`` and ``EPOCH_PASSES`` of each slice.

Scan
----

The block has 24 full-scan chains, each with its own ``scan_in`` and ``scan_out`` bit. Chain lengths and polarities are
those that ``scripts/scan_shift`` traced and shifted through on top run 21 with slice run 21, every chain returning
after its length.

.. list-table::
   :header-rows: 1

   * - bits
     - chain
     - clock
     - flops
     - polarity out
   * - 4s + c (s = 0 to 3, c = 0 to 2)
     - chain c of slice s, wired straight to the slice's own scan ports
     - ``clk_core``
     - 1,307 each
     - inverted
   * - 4s + 3 (s = 0 to 3)
     - chain 3 of slice s, wired straight to the slice's own scan ports
     - ``clk_core``
     - 1,304 each
     - true
   * - 16 to 21
     - the top's ``clk_core`` chains
     - ``clk_core``
     - 1,680 each
     - true
   * - 22
     - the top's last ``clk_core`` chain
     - ``clk_core``
     - 1,675
     - inverted
   * - 23
     - the top's ``clk_reg`` chain
     - ``clk_reg``
     - 85
     - inverted

Every flop is an ASAP7 SDFH, whose only output is QN, so a chain's polarity follows its number of inversions, as
listed. Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. In test mode the reset
synchronizers are bypassed, so both resets act directly from their pins, and every clock gate passes the clock while
``scan_en`` is high. The tester must hold both resets inactive while it shifts, because in test mode a reset pin
reaches the ready, valid and acknowledge outputs through the bypass alone. The shift mode's SDC states this by case
analysis. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Power
-----

The supplies are VDD and VSS. Their pins are the block's M9 straps, 37 for each net, 2.0 um wide and running from
y = 2.151 to 294.849 um in top run 21. The first VDD strap is centred at x = 7.76 um and the first VSS strap at
x = 4.16 um, and each net repeats every 7.2 um. M8 carries the block's own straps, at the same width and pitch,
across the slices' M7 supply pins and under the M9 pins.

The block's IR figures assume the chip's flip-chip bumps, one for each rail on a 100 um grid with VSS 50 um right of
and above VDD, centred on the die. On the die of top run 21 the VDD bumps are centred at x = 11.05, 111.05 and
211.05 um and y = 23.50, 123.50 and 223.50 um, and the VSS bumps at x = 61.05, 161.05 and 261.05 um and y = 73.50,
173.50 and 273.50 um. Each bump lands on a 30 um square pad, which feeds every M9 strap of its own net under it along
the pad's height. ``scripts/bump_sources`` writes these feed points (a point every 1.6 um along each strap, 594 for
VDD and 702 for VSS) into ``signoff/fpr_top.toml`` from the floorplan's M9 straps, and ``fpr_top.bumps.csv`` lists
them; ``make bump-sources-check`` fails when the file's points are not those of the top's floorplan. They must be
worked out again when the die or the M9 pitch changes, or when the chip's bump grid lands
elsewhere on the block.

Static IR drop is within 3% per rail in total. Because the drops of the two levels add, the slice gets 1% (from its
M7 pins to its cells) and the top 2% (from the bumps to the slices' pins and its own cells). The drop in the package
and the bumps comes on top. The figures below are from sign-off's IR check in the whole sign-off run of each level
(top run 21 and slice run 21 at their final databases), which the power view copies. The slice's abstract draws each
supply pin in pieces of about 11 um, so the top's solver spreads a slice's current over its height. The figures rest
on the macros' typical-only views and are estimates. Their sum, taken from the unrounded reports, is 1.78% for VDD
and 1.69% for VSS against 3%, which is an upper bound, because the two levels' worst points lie apart.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - worst at
   * - slice (run 21)
     - 1%
     - 0.40%
     - 0.39%
     - ``macro_clock_leaf_7`` at (91.15, 34.29) um (VDD) and a table macro's pin at (55.80, 18.72) um (VSS), in the
       slice's coordinates
   * - top (run 21)
     - 2%
     - 1.38%
     - 1.30%
     - ``clkbuf_0__40672_`` at (48.49, 134.73) um (VDD) and ``clkbuf_0__40669_`` at (32.13, 134.46) um (VSS)

The block's power below is taken at TT with extracted parasitics on the final netlists of top run 21 and slice run 21,
which ``make handoff`` simulated twice. ``scripts/power_ratio`` takes the bench's activity in functional mode, and
``scripts/shift_power`` shifts random data through all 24 chains at 10 ns on both clocks, with ``scan_en`` and
``test_mode`` at 1 and the resets inactive, and checks that every chain returns its data after its length. The shift
figure covers shift cycles only (no capture cycle) and toggle counts from a zero-delay simulation, so it has no glitch
power. The macros' figures rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - mode and window
     - standard cells
     - macros (estimate)
   * - functional, full load (bench workload, 10,000 cycles)
     - 56.62 mW
     - 166.21 mW
   * - functional, idle (no fragments, sweep at its minimum rate, 65,535 cycles)
     - 4.01 mW
     - 14.32 mW
   * - scan shift (random data, 1,000 cycles at 10 ns)
     - 15.22 mW
     - 24.56 mW

The idle-to-full ratio of the standard cells is 7.08% against the specification's 15%, and the slice's own ratio is
2.44% (0.190 against 7.792 mW, run 21). Sign-off's own power check reads 383.17 mW for the block at TT on the same
workload, in which each slice counts with the 84.12 mW of its own sign-off run (76.21 mW of it macros). Both checks
take the macros' power from their typical-only views, so these figures are estimates too.

Physical integration
--------------------

The abstract blocks M1 to M7 over the block's whole outline, so the chip puts no cell or wire inside it. M8 is blocked
where the block's straps run, and M9 carries the supply pins alone. The chip routes no signal over the block and
reaches its signal pins at the edges on M3 to M6.

.. list-table::
   :header-rows: 1

   * - layer
     - use over the block
   * - M1 to M6
     - signals of the top and of the slices, which use no layer above M6
   * - M7
     - the top's signals, the spine's M7 straps and the slices' M7 supply pins
   * - M8
     - power straps only, crossing the slices' M7 pins
   * - M9
     - power straps only, which are the block's supply pins

Inside the block, the rows start 2.16 um inside the die edge on every side and are cut 1.0 um around every slice and
rule table, so no standard cell stands closer. The block asks for no keep-out outside its outline, and none was
analysed. The slices (127.926 x 112.32 um, slice run 21) stand in a 2x2 around a 68.04 um spine, the west and east
pairs 11.916 um apart (top run 21).

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - origin (um)
     - orientation
   * - ``u_slice0``
     - ``fpr_slice``
     - (2.160, 2.160)
     - R0
   * - ``u_slice1``
     - ``fpr_slice``
     - (142.002, 2.160)
     - MY
   * - ``u_slice2``
     - ``fpr_slice``
     - (2.160, 182.520)
     - MX
   * - ``u_slice3``
     - ``fpr_slice``
     - (142.002, 182.520)
     - R180
   * - rule tables of pipes 0 to 3
     - ``fakeram7_256x32``
     - x 22.194, 38.556, 54.918 and 71.280, y 127.488
     - MY, R0, MY, R0

Hand-off views
--------------

``make handoff HANDOFF_RUN="..."`` writes the views into ``build/handoff`` from the routed databases as they stand in
``build/``, and never rebuilds those. It also needs the sign-off reports of both levels (at least
``signoff run signoff/LEVEL.toml --only power,ir``), whose figures the power view takes. ``make handoff-check`` reads
every view back with the tools that an integrator would use and fails on any view that is missing or unreadable.
Beyond reading them, it compares the pins of the abstract, the Liberty views and the pin table, and the slice and
macro instances of the GDS, the DEF and the netlists. It does not time or simulate the views. For top run 21 and
slice run 21 the views took 2,115 s, 465 s of it the bench activity and 1,025 s the shift activity for the power
figures. The first ``make handoff`` ran beside the top's second sign-off run and stopped before the power view,
because that run had emptied the top's sign-off folder, and a second one, after it, wrote the rest.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout with the slices merged
     - ``fpr_top.gds``
     - the final stage's GDS, in which the macros' cells are empty because the kit's fake macros have no layout
   * - abstract
     - ``fpr_top.lef``
     - ``write_abstract_lef``, with M1 to M7 blocked over the outline, M8 by its straps and the supply pins on M9
   * - slice abstract, for reading the floorplan DEF
     - ``fpr_slice.lef``
     - the slice's views step
   * - timing and power models
     - ``fpr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one corner a session, from the functional SDC without input drivers, with the slices
       as their views, with leakage and full-load power from a flat analysis with every slice annotated
   * - clock insertion
     - ``fpr_top_CORNER.insertion.csv``
     - the Liberty session of each corner
   * - final netlists
     - ``fpr_top.v``, ``fpr_slice.v``
     - the final stage, without fill and decap
   * - parasitics
     - ``fpr_top_CORNER.spef``, ``fpr_slice_CORNER.spef``
     - the final stage's extraction, the same in all three files because the kit's rules hold one RC corner
   * - constraints
     - ``fpr_top.func.sdc``, ``fpr_top.shift.sdc``
     - ``write_sdc`` after reading each mode's constraints on the routed top. The port budgets name the register
       that sign-off takes as the mean clock arrival, and ``constraints/`` gives the reason for every exception
   * - floorplan and pins
     - ``fpr_top.floorplan.def``, ``fpr_top.pins.csv``
     - the routed top without its standard cells and signal wiring, and one CSV row for each pin shape
   * - power view
     - ``fpr_top.power.csv``, ``fpr_top.bumps.csv``
     - sign-off's power and IR reports, ``scripts/power_ratio``, ``scripts/shift_power`` and the bump points of
       ``signoff/fpr_top.toml``, each figure with its source and run
   * - checksums
     - ``manifest.txt``
     - ``make handoff``, with the runs named

The Liberty views carry the block's internal and switching power at the bench workload's full load as internal energy
on ``clk_core``, half on each edge, so a reader gets it back at the clock's frequency. They also give the block's
leakage and its supply pins (``pg_pin`` VDD and VSS at the corner's voltage). The figures come from a flat analysis
of each corner with every slice annotated, on top run 21 and slice run 21, and include the macros' figures from
their typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - energy a ``clk_core`` cycle
     - internal and switching power at 850 MHz
     - leakage
   * - SS
     - 243.4 pJ
     - 207.0 mW
     - 7.69 mW
   * - TT
     - 255.7 pJ
     - 217.4 mW
     - 5.45 mW
   * - FF
     - 276.4 pJ
     - 235.0 mW
     - 5.33 mW

Open items
----------

The design's misses are listed in ``signoff/pending``, with their causes in *Run 21: slew repair after the slice's
gate copies, and port-register chains by cluster*.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - from
   * - slice mutants
     - 25 of 30 caught against 26, after three attempts at better tests on the RTL before the recent-way bits
     - slice run 21, sign-off
   * - slice's own result at the top
     - the slice's mutant score holds the top's ``levels`` check open
     - top run 21, sign-off ``levels``

Setup and hold pass at the top in run 21, with a setup slack of 5.5 ps at SS (from the slice output
``u_slice2/res_valid`` into ``u_return_xbar.u_crossbar.queue_data[735]``) and a hold slack of 8.6 ps at FF. Flat
timing across both levels passes in both modes at SS and FF (setup +21.6 ps, hold +8.6 ps). Port skew at the top's
1,277 port registers is 23.5 ps at SS, 16.8 ps at TT and 15.7 ps at FF against 58.8 ps. The ECO stage, in the route
stage's session, buffered one net for slew, added 17 hold buffers and routed them with 0 router markers. Top run 21
was built and timed against the views of slice run 21, which were written from the slice's final database with its
extracted parasitics, one corner a session.

These physical checks pass on run 21:

- the top routes with no router marker, and DRC and LVS are clean at both levels (the DRC deck ran on the windows
  that sign-off drew)
- static IR drop is within its share at both levels (estimates)
- no pin at either level is over its slew or capacitance limit (worst slew 286.8 ps in the slice, at a clock-gate
  enable, and 244.6 ps in the top, at SS, against 320 ps), and no port at either level meets logic without a buffer
- clock slew is 52.7 ps in the slice and 33.8 ps in the top at TT against 60 ps
- the slice's utilization is 51.35% against its window of 51% to 52%
