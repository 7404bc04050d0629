Specification
=============

The fragment port-recovery (FPR) block gives every IPv4 fragment on the chip's four 400GbE pipes the PSID of its
datagram. Non-first fragments carry no ports, so the block learns the PSID from the first fragment and applies it to the
rest, parking the fragments that arrive before their first. It runs at 850 MHz on ASAP7 and returns every header on the
egress of the pipe it arrived on, with the PSID and a result code filled in.

What is seen at the ports and registers (field layouts, hash, rule words, result codes, the decision table, ordering,
register map and reset behaviour) is specified in :doc:`interface`. This document describes how the block is built and
derives its main sizes and margins.

Design
------

The block has these units:

- Per pipe, an ingress unit with the input register, the CRC-16 of the 88-bit key, a read of the pipe's copy of the
  256-entry rule table and the PSID extraction.
- A 4x4 steering crossbar, which sends each request to the slice named by hash bits 15:14.
- Four identical slices. Each holds a 2-way, 512-entry fragment table, a pending-update queue, a park store, a queue of
  drop and release jobs, a result buffer and a sweeper.
- A 4x4 return crossbar, which sends each result back to its arrival pipe, and the egress registers.
- A register port on ``clk_reg`` with its clock crossing, and a core-domain register block that writes the rule tables
  and reaches the slices over the ``csr_`` bus.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - sign-off configuration
   * - slice, hardened
     - ``fpr_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - ``signoff/fpr_slice.toml``
   * - top
     - ``fpr_top``
     - 1
     - ``signoff/fpr_top.toml``

The slice is hardened once and placed four times. Its RTL stays in the top's design and is instantiated without
parameter overrides.

Each slice decides one header a cycle, so the block carries 3.4 G fragments/s. Minimum-size frames on four pipes come
to 2.38 Gpps, which is 0.70 headers a cycle on each pipe and, with the hash spreading datagrams evenly, 0.70 a cycle
on each slice. The crossbars and the park store's port are the tighter limits (see `Sizes and margins`_).

Targets
-------

The targets below are the specification's. Timing is at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold is
checked at FF as well.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 850 MHz (1.176 ns)
   * - register clock
     - 100 MHz, asynchronous to the core clock
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - ingress and egress ports
     - 530 ps input delay, 470 ps output delay
   * - register port
     - 5 ns each way
   * - every port in shift mode
     - 5 ns each way
   * - header to PSID result
     - at most 10 cycles without contention
   * - throughput
     - at least 2.38 G fragments/s
   * - slice utilization
     - 52%, with channels between slices at most 12 um wide
   * - Vt
     - SLVT at most 32% of cells, LVT unrestricted
   * - static IR drop
     - 3% per rail, split as 1% in the slice and 2% at the top
   * - idle power
     - standard cells at most 15% of full load, idle meaning no fragments and the sweep at its minimum rate

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``clk_core``
     - 1.176 ns
     - the pipes' header clock, every unit of the data path and the whole slice
   * - ``clk_reg``
     - 10 ns
     - the register-port side of the register crossing

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are held
at 1 by case analysis.

``clk_core`` enters on the south edge at the channel between the two south slices and rises to the centre of the
spine. The four slices' clock pins sit at their inner corners, next to that root, and the spine's registers are
clocked from the same trunk. ``clk_reg`` serves only the register port, which sits near the south channel.

The table macros need about 50 ps of hold at every corner (an estimate, because it rests on their typical-only view).
It is met with the macros' clock arrival, by placing their clock pins on the register tree slightly ahead of the flops
that drive them, not with long chains of hold buffers. This also adds to the read cycle, because the macro launches
its data earlier, and takes the same amount from the address paths into the macros, which are short.

Floorplan
---------

The outline is near-square. The slices sit in a 2x2 around a horizontal spine that runs from the west edge to the east
edge, following the data flow.

- The spine holds the ingress units and the four rule tables at its west end, both crossbars at its centre and the
  egress registers at its east end. It is placement area for the top and is not counted as a channel.
- The 776 ingress pins sit on the spine's west end and the 776 egress pins on its east end, because the slices block
  M1 to M6 everywhere else.
- The register port, the test pins, the clocks and the resets enter through the south channel between the south
  slices.
- The channels between east and west slices are at most 12 um wide.
- Each slice's ports sit on its spine edge, clustered at its inner corner next to the crossbars.

.. list-table::
   :header-rows: 1

   * - slice
     - position
     - orientation
   * - ``u_slice0``
     - south-west
     - R0
   * - ``u_slice1``
     - south-east
     - MY
   * - ``u_slice2``
     - north-west
     - MX
   * - ``u_slice3``
     - north-east
     - R180

The slice is drawn as the south-west copy, with the spine on its north edge. The eight table macros stand in a row
along the south edge in facing pairs, each pair with its pins towards a gap that holds that way's bank mux and compare.
Way 0 takes the western pairs and way 1 the eastern pairs. The park store stands at the row's inner (east) end. The
lookup pipeline, the pending-update queue and the park logic sit between the row and the spine edge.

Slice utilization is standard cells (taps included, fill and decap excluded) plus macros over the slice's core area.
The outline is fixed at RTL freeze from the synthesized and scanned area at 52%.

Pipeline and the 10-cycle bound
-------------------------------

A header is accepted at edge 0, when ``ingP_valid`` and ``ingP_ready`` are both high. Its result must be sampled at
egress (``egrP_valid`` high) no later than edge 10. The pipeline uses all ten register stages, so neither crossbar has a
spare stage.

.. list-table::
   :header-rows: 1

   * - register at edge
     - stage
     - place
   * - 0
     - ingress input register
     - spine, west
   * - 1
     - CRC-16 of the key, and the rule-table address captured by the 256x32 macro
     - spine, west
   * - 2
     - PSID from the rule word and the destination port, with kind, slice and set selected
     - spine, west
   * - 3
     - steering crossbar output, which is the slice's ``req_valid`` and ``req_data`` (queue bypassed when empty)
     - spine, centre
   * - 4
     - slice request register
     - slice, spine edge
   * - 5
     - table address captured by the macros, and the pending-update queue searched
     - slice
   * - 6
     - both ways compared behind the bank select, and hit and way registered
     - slice
   * - 7
     - decision and result, the slice's output register
     - slice, spine edge
   * - 8
     - return crossbar output (queue bypassed when empty)
     - spine, centre
   * - 9
     - egress output register, which drives ``egrP_valid`` and ``egrP_hdr``
     - spine, east

A header that meets no contention therefore transfers at edge 10. Contention means a non-empty crossbar queue, a
drain or a forced sweep slot on its slice, a credit stall, a rule access or egress held low. The testbench
measures the bound on the RTL and on both netlists.

The rule table's read data is valid only in the cycle after the edge that sampled the address, and the PSID logic at
edge 2 takes it from there without relying on the macro holding it.

Fragment table and its rebank
-----------------------------

Each slice holds 256 sets of two ways, and an entry is 128 bits (layout in :doc:`interface`). The memory release
withdrew the 256-word two-port macro that the table was planned on, so each way is now two banks deep and two halves
wide on ``fakeregfile_128x64`` macros:

- set bit 7 selects the bank, and set bits 6:0 are the macro address
- half 0 holds entry bits 63:0 and half 1 bits 127:64
- a slice therefore has 2 ways x 2 banks x 2 halves = 8 macros, each behind ``fpr_sram_2p128x64``

The rebank adds no cycle. The set is known from ``req_data`` when the request is registered at edge 4, so only the
selected bank's four macros get a read enable at edge 5 (the other bank stays idle, which saves power), and the bank
select reaches the read-data mux from a flop. The one new gate level in the read cycle is that 2:1 mux, and the read
cycle still fits (see `Sizes and margins`_).

The replacement rule keeps the most recently used datagrams of a set. Each set has a recent-way bit, which every
decision that uses a way of the set writes with that way. The victim is the way that the bit does not name, the least
recently used, whatever its state. A first fragment with no entry and no free way always takes the victim. A
non-first fragment in that case claims the victim and parks when the victim is resolved, and is dropped with
DROP_NO_WAY when it is pending. The victim's datagram has then gone unused for longer than the other way's, so a
datagram in flight is never given up while the other way holds one that nothing has used since before it began. A
pending entry whose first fragment has passed, or will never come, keeps its way only until another datagram's first
fragment finds it least recently used. The decision table of :doc:`interface` gives the rule in full.

The 256 recent-way bits of a slice are flops beside the table, not bits of the macros. A decision writes its set's bit
one cycle after it is made. A request reads its set's bit in the queue-search stage, a stage early, and registers it
at edge 6 beside the hit and way. The bit then lacks the decisions of the two requests ahead, so the decision stage
takes the way of the newer of them that was for the same set and used a way, as it does with their table updates.
The bit adds no gate to the path from the macros to the hit and way flops, and the table read cycle takes no added
cycle.

The read ports serve lookups and sweep visits. Each way's write ports take one update a cycle, which writes both halves
of one bank at one address, and a sweep update can write both ways at once. Write masks are tied high. A read of an
address that is being written in the same cycle returns the old data, and the pending-update queue covers that case.

After reset the slice clears its table with 128 writes into all eight macros at once, and the top clears its four rule
tables with 256 writes. ``ingP_ready`` stays low, and the core side of the register crossing gives no acknowledge,
until both walks are done.

Pending-update queue and the decision recheck
---------------------------------------------

The pending-update queue (PUQ) holds table updates between the decision stage and the write ports. It has
``PUQ_DEPTH`` entries (planned at 8, 4 to 16 accepted, set to 5 below).

- Every lookup searches the queue between edges 4 and 5, in parallel with the macro access. The newest match for the
  set and way replaces the macro's read data. The match flags and the matching data are registered at edge 5, so only a
  mux stands in front of the compare.
- The search also covers an update that is being written in the same cycle as the read.
- Updates are written straight through when the write port is free, so the queue fills only while the port is busy.

Each decision writes one set of one bank in its own cycle, and a sweep visit writes in the decision slot that it took,
so the write port is busy only during the clearing walk, when nothing is admitted. The pipeline model proves as an
invariant that the queue never holds more than one entry in operation. ``PUQ_DEPTH`` therefore does not set how many
back-to-back updates a slice absorbs, as first planned. It acts only through its credit term below, which needs five
entries for one request a cycle. With ``PUQ_DEPTH`` at 4 the slice takes three requests in four cycles and the
workload falls to 2.13 Gfps, and at 5 and at 8 it gives 2.44 Gfps. It is set to 5, which brings the slice nearest the
planned 22,000 cells (22,091 after synthesis, see the run records). Entries beyond the first are never occupied, so a
mutant inside them cannot be caught by any test.

A lookup searches the queue before the two requests ahead of it have been decided. The decision stage (edge 7)
therefore compares its set with the updates decided after its own search, which are those of the two requests ahead
of it, and redoes the hit test and the victim choice against them, with the recent-way bit corrected as above. Sweep
steps pass through the same check. Without it, a fragment one or two cycles behind its first fragment misses the
insert, two back-to-back first fragments fill both ways with one key, and two non-first fragments of one pending
datagram link to the same old head.

The decision for a request follows the decision table of :doc:`interface` and produces at most one table update, one
park, one job and one result.

Credit back-pressure
--------------------

``req_ready`` is a registered output. It is high only while the free entries of each of these would cover every
request or sweep step in stages 4 to 7, plus the one request that a registered ready may still let in:

- the pending-update queue
- the result buffer
- the park-write buffer
- the job queue

A request takes at most one entry of each. A sweep step takes one update, which can cover both ways, and up to two jobs,
and the credit must count it that way. A request that has been accepted therefore always finds room for its update, its
park, its job and its result. ``req_ready`` is also low during the clearing walk and for a forced sweep slot.

Result buffer
-------------

The result buffer merges lookup results from the decision stage with the released and dropped fragments that the drain
engine produces, ahead of ``res_data``. ``res_valid`` and ``res_data`` come straight from its output register, and a
result transfers at an edge where ``res_valid`` and ``res_ready`` are both high. No result waits in a register that the
next one overwrites, however long ``res_ready`` stays low.

A first fragment's result enters the buffer at its decision, before its job can start, so it leaves ahead of the
fragments it releases. The drain engine sends a result only while the buffer still has room for every lookup in flight
and for the request that ``req_ready`` may let in, so drains never take the room that the credit has promised.

Park store and park-write buffer
--------------------------------

Non-first fragments that arrive before their first fragment are parked. Each slice has 256 descriptors in one
``fakeram_256x64`` behind ``fpr_sram_1p256x64`` (layout in :doc:`interface`).

- A 256-bit occupancy bitmap in flops gives the free slot, as the page-full bitmap of the D0 muon scintillator
  electronics does for its buffer pages (section IV.B2, SFE Readout).
- A pending entry holds the head of its queue, and a new park becomes the head, with the old head as its next slot.
- A descriptor carries the fragment's arrival pipe, so a fragment released by a first fragment from another pipe still
  leaves on its own pipe.
- A slot becomes free again only after its fragment has been read out.

The park store has a single port. A draining queue takes it ahead of new parks, and new parks wait meanwhile in the
park-write buffer. A drain that reaches a slot still in that buffer reads the fragment there. Each parked fragment costs
one write and one read of the port, which sets the park-rate bound derived below.

Drop and release jobs
---------------------

A queue of parked fragments leaves through a job. A job holds the key, the PSID, the result code and the queue head, and
is created by the decision that makes the queue due:

- a first fragment that finds its pending entry (release, code RELEASED or NO_RULE)
- a first fragment that evicts a pending way of another datagram (DROP_EVICTED)
- a free way that is taken while it holds a stale pending entry (DROP_AGED)
- a sweep visit that invalidates a stale pending way (DROP_AGED)

The way is overwritten in the same table update that creates the job. A first fragment can therefore always be
inserted, even into a set whose ways both hold parked fragments, and its insert is visible to the next fragment of its
datagram on the next cycle. A non-first fragment that claims a resolved way creates no job, because a resolved entry
has no queue. The job queue is covered by the credit above.

The drain engine takes jobs in the order they became due and walks each queue one fragment a cycle. For each fragment
it reads the descriptor, frees the slot and sends a result with the job's key, PSID and code to the result buffer.

Sweeper and epoch
-----------------

Each slice has a 4-bit epoch E and each entry stores the epoch e at which it was written, as the drift-tube front ends
store their local crossing count beside the data and compare it on readout (D0 muon drift-tube electronics upgrade,
section II.E, Deadtimeless Readout). An entry is stale when ``(E - e) mod 16`` is 2 or more. Lookups, the decision
stage, the sweeper and the reference model use this one rule. An entry written just before an epoch step is
therefore still found on the next cycle, and every entry lives between one and two epoch periods.

The sweeper visits one set every ``SWEEP_INTERVAL`` cycles, sets 0 to 255 in turn. A visit reads both ways of the set,
invalidates each stale way and drops a stale pending way's queue through a job. It passes through the decision recheck
like a request.

- A visit uses a cycle in which the slice accepts no request.
- Only if the window of ``SWEEP_INTERVAL`` cycles has offered no such cycle by its last cycle does the slice hold
  ``req_ready`` low for one cycle to make one. A lone header in an otherwise idle slice never waits for the sweeper.
- E increments after ``EPOCH_PASSES`` complete passes, so an epoch period is 256 x ``SWEEP_INTERVAL`` x
  ``EPOCH_PASSES`` cycles and the sweeper visits every set between two epoch steps.

An entry written at e becomes stale when E reaches e + 2 and is invalidated during the following pass, before E
reaches e + 3. A valid entry can therefore not compare as current again, which would take 16 steps, and the 4-bit
epoch does not alias even under a flood that hashes to one slice.

Crossbars
---------

A plain 4x4 crossbar with random destinations is limited by head-of-line blocking. Both crossbars therefore accept up
to two sources per destination in a cycle into a queue of two to four entries at each destination, drained one a cycle
and bypassed when empty. They arbitrate round-robin among sources and keep each source's order to each destination.
Each source also has a small buffer ahead of the arbiter, which holds a header that lost arbitration.

- The steering crossbar routes each pipe's request to the slice that its hash names.
- The return crossbar routes each slice's results to the pipe that the fragment arrived on.

The steering queue holds four entries behind its output register and the return queue two, the smallest depths at
which the workload meets its throughput goal (see `Top size`_).

Register crossing and resets
----------------------------

The register crossing is a four-phase handshake of level signals, each through a two-flop synchronizer
(``fpr_sync``), with the request fields and the read data held stable under it. Each side waits for the other side's
level to return to idle before it starts again.

- The register side's request-field registers (address, write flag, write data) take no reset and are loaded only when
  a request starts. A register-domain reset therefore cannot change them while the core side may still sample them.
- The core side's read-data holding register takes no reset and is loaded only by a read. A core reset therefore cannot
  change the data under an acknowledge that the register side has already sampled.
- The core side withholds its acknowledge until both clearing walks are done, so a write held across a core reset is
  neither lost nor overwritten by the walk.
- A rule access holds ingress back on every pipe until the input stages are empty, a few cycles, and then takes all
  four rule-table ports for one cycle.

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time, asynchronously to the clocks, and pass through
``fpr_reset_sync`` (two plain flops) in their own domains, so both assertion and release take effect two edges later.
Both clocks must therefore run during a reset. Every flop, the synchronizers included, is then a scan flop with a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The slice takes the synchronized core reset as ``rst_n`` and registers it again at its clock root.
In test mode the synchronizers are bypassed. The effect of each reset and the minimum lengths are given in
:doc:`interface`.

The minimum lengths cover these steps:

- the two synchronizer flops, the slice's registered reset and one gated clock edge, which is four ``clk_core`` edges
  before every core flop has taken the reset
- the return of the crossing to idle, in which each side must see the other side's level fall through its two-flop
  synchronizer, about three cycles of the receiving clock

At the nominal clocks the four ``clk_reg`` cycles (40 ns) are the longer term for both resets, against 18.8 ns for 16
``clk_core`` cycles.

Clock gating and scan
---------------------

Each slice has one root clock gate (``fpr_clock_gate``, an ICG) at its clock pin, which stops the slice's bulk logic
while it is idle. Its enable covers:

- an offered request (``req_valid``)
- the valid bits of stages 4 to 7 and of the result buffer
- a non-empty pending-update queue, park-write buffer or job queue, and a running drain
- a register access
- the slice's registered reset and the clearing walk
- each sweep step, so the sweeper wakes the table

A small free-running part holds the epoch and sweep timers, the registered reset and the gate's enable logic. Register
banks with a load enable get further gates from synthesis. Every gate's test enable is on ``scan_en``.

Scan is full. Every flop is a scan flop (ASAP7 SDFH, whose only output is QN, so chains invert). Chains stay within one
clock domain and one level, and no chain ends on a synchronizer's first stage. The slice has four chains. The top has
seven ``clk_core`` chains and one ``clk_reg`` chain of its own, and each slice chain has its own top port pair. In RTL
``scan_out`` is driven 0, and the chains are stitched by location after placement and reordered after the clock
tree, from late to early clock arrival within each chain, so that shift hold needs few buffers. On the placed designs
each slice chain holds 1,239 flops, the top's ``clk_core`` chains 1,675 to 1,680 and its ``clk_reg`` chain 85, and
``scripts/scan_shift`` shifts a random sequence through every chain at both levels.

Power grid
----------

Slices route signals on M1 to M6. Their grid is M1 and M2 rails, M5 and M6 straps and vertical M7 straps, which are the
slice's supply pins. The top routes signals on M1 to M7 and puts power alone on M8 and M9, with M8 crossing the slices'
M7 pins. The top is fed at the chip's flip-chip bumps, taken as one bump for each rail on a 100 um grid with VDD and
VSS offset by 50 um. Each bump is modelled as its 30 um pad, with feed points along every M9 strap of its net under
the pad, because M9 is thin and one point a bump reads about twice the drop.

Static IR drop is within 3% per rail in total. Because the drops of the two levels add, the slice gets 1% (from its M7
pins to its cells) and the top 2% (from the bumps to the slices' pins and its own cells). The macro power used for IR is
the specification's figure for each macro.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - power each
     - total
   * - ``fakeregfile_128x64``
     - fragment table
     - 32 (8 a slice)
     - 4 mW
     - 128 mW
   * - ``fakeram_256x64``
     - park store
     - 4 (1 a slice)
     - 5 mW
     - 20 mW
   * - ``fakeram7_256x32``
     - rule table
     - 4 (1 a pipe)
     - 3 mW
     - 12 mW

A slice carries 37 mW of macro power and the top 12 mW of its own, 160 mW in all.

Vt use
------

LVT is the flavour for logic, flops and the clock tree. SLVT is used only where timing repair needs it, up to 32% of
the cells, and in the top's trim of the slices' clock chains, where a delay stage swapped to its SLVT flavour moves a
slice's registers by 3 to 4 ps at SS (flow/lib/clock.tcl, ``trim_block_clocks``). The first Vt named to synthesis gives the flops and clock buffers, so LVT is named first.

Sizes and margins
-----------------

Figures that rest on the macros' typical-only views carry their 10% derate and are estimates until the routed slice is
timed.

Read cycle
~~~~~~~~~~

The table read runs from the macro clock at edge 5 to the hit and way flops at edge 6.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1176
   * - setup uncertainty
     - -35
   * - setup of the capturing scan flop (SDFHx1, LVT, SS)
     - -36
   * - macro clock-to-output, 218 ps with the 10% derate (estimate)
     - -240
   * - left for the mux, the compare and their wires
     - 865

The path after the macro is eight gate levels: the bank mux, the PUQ override mux, an XNOR per key bit, an 88-input AND
as four levels (NAND4, NOR3, NAND4, NOR2) and a final AND with the state and stale terms. The stale check (the stored
epoch against E and E - 1) is four levels and runs beside the key compare. Timed alone with the LVT SS Liberty at
minimum sizes and a 5% late derate, the chain takes about 400 ps with 2 fF on every net (about 11 um of wire) and about
760 ps with 6 fF on every net (about 35 um). This leaves about 465 ps and 100 ps of slack before sizing, which must
cover the clock tree's OCV and the longer wires between a way's two pairs. The compare stays in the gap of its pair
and move nothing else into this cycle.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. The input registers sit at the spine's west end next
to the pins, and the egress registers at its east end.

.. list-table::
   :header-rows: 1

   * - path
     - outside the block
     - left inside the block
   * - ``clk_core`` input to its register (``ingP_valid``, ``ingP_hdr``, ``egrP_ready``)
     - 530 ps
     - 1176 - 530 - 35 - 28 (setup) = 583 ps
   * - register to ``clk_core`` output (``egrP_valid``, ``egrP_hdr``, ``ingP_ready``)
     - 470 ps
     - 1176 - 470 - 35 = 671 ps, of which clock-to-output takes about 51 ps
   * - register port, each way, against ``clk_reg``
     - 5 ns
     - about 4.9 ns
   * - every port in shift mode
     - 5 ns
     - about 4.9 ns

``ingP_ready`` is a registered output. It is granted by credit, so that the pipe's buffer at the steering crossbar's
source can take every header in stages 0 to 2 plus the one that a registered ready may still let in. ``egrP_ready``
goes almost straight into flops. It drives only the enable of the egress output register, which has a skid entry
behind it, and two valid bits, so its 583 ps carry only that fan-out.

Crossbar saturation
~~~~~~~~~~~~~~~~~~~

These figures are for uniform random destinations, saturated sources and round-robin arbitration, from a behavioural
model of the crossbar alone. They are estimates until the workload run measures the block.

.. list-table::
   :header-rows: 1

   * - arrangement
     - saturation per port
   * - plain 4x4, one source per destination a cycle
     - 0.66
   * - two sources per destination, 2-entry queue
     - 0.79
   * - two sources per destination, 4-entry queue
     - 0.85
   * - needed for minimum-size frames (0.595 Gpps a pipe at 850 MHz)
     - 0.70

A plain crossbar falls short by 6%. The two-source crossbar leaves 13% of margin with two entries and 21% with four.

Park-rate bound
~~~~~~~~~~~~~~~

Each parked fragment costs two cycles of the park store's port, so a slice in which a share p of the fragments parks
carries at most 1/(2p) fragments a cycle.

- For the 0.70 a cycle of minimum-size frames, p may be at most 0.71.
- Four-fragment datagrams that arrive with their first fragment last park three of four fragments (p = 0.75) and give
  at most 0.67 a cycle, 5% short. This is a limit of the fixed memory set, and the workload states its arrival order.

Sweeper cost and entry lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forced sweep slot costs at most one request slot in ``SWEEP_INTERVAL`` cycles. At the smallest interval (16) a slice
under a flood still accepts 15 of 16 cycles, 0.94 a cycle against the 0.70 needed, and at the reset value (1024) the
cost is 0.1%.

.. list-table::
   :header-rows: 1

   * - setting
     - ``SWEEP_INTERVAL``
     - ``EPOCH_PASSES``
     - epoch period
     - at 850 MHz
   * - smallest
     - 16
     - 1
     - 4,096 cycles
     - 4.8 us
   * - reset values
     - 1024
     - 4
     - 1,048,576 cycles
     - 1.23 ms
   * - largest
     - 65,535
     - 255
     - 4.28 x 10^9 cycles
     - 5.0 s

An entry lives between one and two epoch periods.

Slice area and outline
~~~~~~~~~~~~~~~~~~~~~~

The first estimate, before synthesis:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells after scan and repair (estimate for about 22,000 cells)
     - 3,500 um2
   * - eight ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,247 um2
   * - one ``fakeram_256x64`` (16.72 x 42 um)
     - 702 um2
   * - total
     - 6,450 um2
   * - core at 52% utilization
     - 12,400 um2, for example 120 x 103 um

The macro row is 8 x 8.36 + 16.72 = 83.6 um wide, which leaves about 36 um of a 120 um slice for the four pair gaps
and the halos. The park store is 42 um tall, which leaves about 61 um between the row and the spine edge for the
pipeline, the queues and the park logic. Each macro input needs room for about five hold buffers in its gap.

Spine height
~~~~~~~~~~~~

The pins and the horizontal header wiring set the spine's height, and its area is checked against the top's logic.

- Each end carries 776 pins, 4 x (192 header bits, valid and ready). With pins on every second track of M4 (48 nm)
  and M6 (64 nm) an end holds 18.2 pins per um, so the pins alone need 42.6 um, about 45 um with the corners kept
  clear. A 60 um end is then 71% full.
- The requests run west of the centre (4 x 165 wires, about 735 with the rule-write bus) and the results east of it
  (4 x 156, about 625). The spine is sized for up to 880 a side. On half of the M4 and M6 tracks (18.2 a um, the rest left for
  local routing) 880 wires need 48 um, and in a 60 um spine they take 40% of those tracks.
- The top's own logic (see below) has about 9,000 scan flops (0.36 um2 each) and 16,000 to 22,000 other cells (about
  0.09 um2 each), 4,700 to 5,300 um2 before the tree and repair and 5,400 to 6,100 um2 after about 15% growth. With the
  four rule tables (1,404 um2) a 252 x 60 um spine is 45% to 49% full, against 54% to 59% at 50 um.

The spine is therefore about 60 um tall. The south channel carries 137 pins (83 for the register port, 50 for test,
4 for clocks and resets). On every second track of the vertical M5 and M7 a 12 um channel holds 218, so it is 63% full.

Die
~~~

With two slices and a channel across, and two slices and the spine up, the first estimate is 2 x 120 + 12 = 252 um
wide and 2 x 103 + 60 = 266 um tall, an aspect ratio of 1.06.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 3c0c506. The one change since, the fragment table's recent-way bits (design review,
rows 17 to 21), is frozen at commit 4f431d7. Every later RTL change needs a reason from a report, a review or a failing
test, and is recorded in ``runs/``. The outline below is derived by ``flow/fpr_slice/floorplan.tcl`` and
``flow/fpr_top/floorplan.tcl`` from the synthesized and scanned netlist of that commit.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slice standard cells, synthesized and scanned
     - 3,461.2 um2
   * - taps, as estimated for the outline (placed: 90.7 um2 with the tie cells)
     - 48.2 um2
   * - slice macros
     - 2,949.4 um2
   * - slice core width, set by the macro row (eight tables, four pair gaps and the park gap of 8 um, the park store)
     - 123.61 um
   * - slice core height at 52%, rounded up to two rows
     - 100.98 um
   * - slice core and die (2.16 um margin)
     - 123.61 x 100.98 um, 127.93 x 105.30 um
   * - slice utilization of the floorplan (placed taps)
     - 52.1%
   * - spine height, from the pins and the header wiring (see above)
     - 60.48 um
   * - channel between the west and east slices
     - 11.88 um
   * - top die
     - 272.11 x 275.40 um, aspect ratio 1.01

The slice's utilization rose to 55.1% on the routed slice of run 5 (6,881 um2 of cells, taps and macros over
12,482 um2), against the 52% that the outline was derived for. The taps came to about twice the estimate, and the
tree, scan reordering and hold repair added 13% to the scanned cell area.

Outline after the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's core height is derived once more from the routed area at 52%, keeping the macro row's width. The routed
area is set in ``flow/fpr_slice/setup.tcl`` (``routed_area_um2``).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - routed cells, taps and macros of run 5
     - 6,881 um2
   * - change for run 9: functional hold margin raised from 10 to 16 ps, shift paths kept at 10 ps
     - about +20 um2
   * - routed area for the outline
     - 6,900 um2
   * - slice core width (unchanged, the macro row)
     - 123.61 um
   * - slice core height, 6,900 / 0.52 / 123.61 rounded up to two rows
     - 107.46 um
   * - slice core and die (2.16 um margin)
     - 123.61 x 107.46 um, 127.93 x 111.78 um (14,300 um2)
   * - slice utilization routed (run 9)
     - 51.95%
   * - spine height (776 pins take 63% of the west edge's M4 and M6 slots)
     - 68.04 um
   * - top die
     - 272.11 x 295.92 um (80,522 um2)

The hold cells that run 5 carried were mostly on scan paths: of 5,532 hold cells that a 16 ps margin called for,
3,352 ended on SI pins. The flow therefore repairs functional paths at 16 ps, which leaves the margin that flat
timing takes from a block, and shift paths at 10 ps. Both dies lie inside the specification's outline goals
(13,400 to 14,400 um2 for the slice, 74,000 to 81,500 um2 for the top).

Outline after the clock and hold recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the scan chains ordered by clock leaf, the group gates cloned at their clusters and the tree-stage hold margins
set from the measured movement (``runs/run18_trials/README.rst``), the slice of trial 18a routed at 49.92% of the
outline above, under the 51% to 52% window. Its core height is derived once more from that routed area at 52%,
keeping the macro row's width.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - routed cells and taps of trial 18a (3,681.5 um2) and macros (2,949.4 um2)
     - 6,631 um2
   * - slice core width (unchanged, the macro row)
     - 123.61 um
   * - slice core height, 6,631 / 0.52 / 123.61 rounded up to two rows
     - 103.68 um
   * - slice core and die (2.16 um margin)
     - 123.61 x 103.68 um, 127.93 x 108.00 um (13,816 um2)
   * - slice utilization of that routed area
     - 51.74%

The top follows from the slice's outline with the same spine and channel, 7.56 um lower than before (two slices of
3.78 um less). Run 18 measured both dies inside the outline goals (13,400 to 14,400 um2 for the slice, 74,000 to
81,500 um2 for the top): the slice 127.926 x 108.0 um (13,816 um2, routed at 51.84%) and the top 272.106 x 288.36 um
(78,464 um2, run 17: 80,522 um2), with channels of 11.916 um.

Outline with the recent-way bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256 recent-way flops of each slice, with their read mux and write decode, add 207.5 um2 to the synthesized slice
(5,989.3 against 6,196.9 um2 with its macros). We take them with 10% for their hold and tree cells on run 18's routed
area, and derive the core height at 51.5%, the middle of the window, because 52% left no room for the estimate's error.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - routed cells, taps and macros of run 18, and the recent-way bits
     - 6,643.6 + 228 = 6,872 um2
   * - slice core height, 6,872 / 0.515 / 123.61 rounded up to two rows
     - 108.00 um
   * - slice core and die (2.16 um margin)
     - 123.61 x 108.00 um, 127.93 x 112.32 um (14,369 um2)
   * - slice utilization of that routed area
     - 51.48%

Runs 20 and 21 measured the slice routed at 51.35% and the top at 272.106 x 297.0 um (80,815 um2), both inside the outline
goals, with channels of 11.916 um.

Top size
~~~~~~~~

The requirements estimated the top's own logic at 17,000 cells. The six top stages of 160 to 192 bits on four pipes
(about 4,300 flops), the two crossbars' queues at four destinations of two to four entries (about 2,600 to 5,100
flops) and the ingress and egress holding registers put about 9,000 flops in the top. At 2.8 to 3.4 cells a flop,
counting its share of the crossbar muxes and enables, its first synthesis is expected at 25,000 to 31,000 cells. We
correct the planned size then, and neither pad nor cut function to meet a figure. With four slices at about 22,000
cells, the block comes to about 113,000 to 119,000 cells and 40 macros.

The first synthesis, with the steering queue at four entries and the return queue at two, gave 44,886 cells for the
top's own logic (11,840 flops), against this estimate of 25,000 to 31,000. The queue depths are what the workload
needs: with both at two it reached 2.27 Gfps, with 3 and 3 it reached 2.35, and with 4 and 2 it reaches 2.41 to 2.45
over four seeds, against the goal of 2.38 (2.409 to 2.435 over seeds 1 to 5 with the recent-way bits, whose early
fragments park). The crossbars' source buffers (four entries a pipe ahead of the steering
arbiter, one a slice ahead of the return arbiter, which the registered ``res_ready`` needs) make up most of the
difference. The slice came to 22,091 cells with ``PUQ_DEPTH`` at 5, so the block is about 133,000 cells and 40
macros. Both counts are Yosys's, mapped to the ASAP7 cells before scan and repair.

Protocol models
---------------

The table, the pending-update queue and the park queues are read early in the pipeline and written later, so their
ordering rules are model-checked in Murphi (``make model``). ``model/fpr_messages.m`` covers the fragment messages and
``model/fpr_pipeline.m`` the slice pipeline cycle by cycle, both at one set, two ways, three datagrams and two park
slots. Their coverage, what they leave out and the choices they fix are described in :doc:`protocol_models`. Their
counterexamples are bench cases in ``tests/cases/``.

Verification
------------

The self-checking testbench drives ``fpr_top`` through its ports against a transaction-level reference model written
from :doc:`interface`. Its runs, and the finding of the design review that each covers, are listed in
:doc:`design_review`. The ``workload`` run measures throughput and gives the activity for power, ``latency`` measures
the 10-cycle bound, and ``idle`` gives the idle power window. Sign-off repeats the runs on the synthesized and final
netlists.

The macro models in ``sim/`` load their whole array with random words, or with all ones, when the bench asks for it.
The ``resets`` run does so in every core reset and the ``registers`` run in its power-up reset, once the reset has taken
hold, so the clearing walks start from an arbitrary memory state. After the power-up reset and the two core resets in
traffic, the ``resets`` run offers an unfragmented header over each of the 256 rules, which must all give NO_RULE.
After the power-up reset and the reset from all ones it also sends two datagrams into every set of every slice, whose
non-first fragments must hit. A way that the walk left live and not resolved, as every way of a memory of all ones
would be, takes a way from them, so one of their non-first fragments does not hit. A live resolved way left by the walk
is replaced as the least recently used way of its set without a miss, so this probe does not show it.

Open items
----------

Run 17 (``runs/run17.rst``) is one clean ``make signoff`` of both levels. The slice's figures, measured on its routed
database, are setup +44.6 ps at SS and hold +9.7 ps at FF, static drop 0.93% against its 1% (an estimate, on the
typical-only macro views), 52.00% utilization, 7.76% SLVT cells and an idle-to-full ratio of 3.25%. Its mutant score
(24 of 30 against 26) is the one open item, after three attempts at better tests.

The top passes every check item of its sign-off run: setup +12.5 ps at SS and hold +7.4 ps at FF, port skew 37.3 ps
against 58.8 ps, clock slew 41.1 ps against 60 ps, static drop 1.38% (VDD) and 1.74% (VSS) against its 2%
(estimates), no router marker, and clean DRC and LVS. Its ``levels`` check stays open on the slice's mutant score.
Flat timing passes across both levels, and the slices' register means lie within 4.4 ps of the top's at SS and FF.
