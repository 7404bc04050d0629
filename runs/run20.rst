Run 20: the recent-way replacement rule
=======================================

Run 20 is ``make signoff`` from a clean clone of commit 4f431d7, begun at 22:13:18 (UTC). Both levels synthesize the
RTL of commit 4f431d7, which adds the fragment table's recent-way bits (a victim that is the least recently used way,
and a non-first fragment's claim of a resolved victim) to the RTL of 3c0c506. The flow is that of run 19 (0219a6f,
d43ae8e) with two changes:

- 933caa6: the own checks of ``make signoff`` include the top's floorplan and scan rules (``make floorplan-top``), which
  file a miss under ``floorplan_top``.
- 4f431d7: the slice's core height is derived from 6,872 um2 of routed area at 51.5% (core 123.61 x 108.0 um, die
  127.926 x 112.32 um), since the recent-way bits add 207.5 um2 to the synthesized slice.

Routing used 8 threads and every other stage 4. An earlier start at 933caa6 (22:01) was stopped in the slice's route
stage when the review of the first form of the rule (design review, row 19) changed the victim choice, and its
outputs were deleted. The bench, the reference model and the pending list changed after the start (2099caa to
134d62d), and none of them is read by a stage. At 02:22 the clone was moved to 134d62d and ``make signoff`` was run
again with ``SIGNOFF_RUN="signoff run --record"``: every stage was found up to date, and both sign-off runs and the own
checks ran again on the same databases, with the bench that follows the new rule. The figures below are those of
that second pass unless named.

Slice, run 20
-------------

The slice's stages: synthesis 19 s (23,606 cells, run 18: 22,082), floorplan 10 s, placement 1 minute 51 s, the tree
2 minutes 37 s, the route stage with its ECO 37 minutes 8 s, the final stage 47 s, the GDS 4 s and the views 71 s.

- Tree stage: 28 group gates with 143 clones (ICGx5) and 28 test-enable buffers; group means 274.1 to 295.9 ps with
  17 delay buffers.
- Route stage: detailed route 11,114, 1,942, 1,587, 76, 2 and 0 violations. The ECO in the route stage's session
  changed 5 cells, routed 10 nets again to 0 router markers (205, 16, 9 and 0), in 770 s.
- Final: setup +24.7 ps at SS, cell area 3,905.6 um2, 51.35% of the core (``scripts/utilization``), die 127.926 x
  112.32 um (14,369 um2).

The slice's sign-off fails ``electrical``: 12 pins over the 320 ps slew limit at SS in both modes, all on the enable
net of the clock gate of ``u_puq.entry_data[0]`` (``_17200_``, an AND3x1 driving the gate, its six copies and five
logic inputs):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 114 s
           fail slew/func/SS: 12 pins over; worst _40330_/ENA 0.3297 ns (at most 0.32), _40330_c1/ENA 0.3295 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst _40330_/ENA 0.3297 ns (at most 0.32), _40330_c1/ENA 0.3295 ns (at most 0.32)

Run 18's slice passed this check with the same gate structure. The slice has no slew repair after its tree stage's
gate copies. The top's targeted slew repair, run alone on a copy of this routed slice (trial 20a in
``runs/run20_trials/README.rst``), left no pin over the limit at SS with setup +22.75 ps. It changes the slice's views,
so it was not taken into this run. The miss stands in ``signoff/pending`` (``fpr_slice:electrical:slew/*``).

Top, run 20
-----------

The top's stages: synthesis 31 s, floorplan 11 s (die 272.106 x 297.0 um, 80,815 um2; run 18: 288.36 um high),
placement 8 minutes 21 s, the tree 8 minutes 13 s, the route stage with its ECO 2 hours 21 minutes 30 s, the final
stage 95 s.

- Tree stage: worst gate clock pin 66.5 ps of slew after the advances, 41 delay buffers, group means 388.8 to 433.5
  ps. The slices' trim ended after 5 rounds at +0.5, +0.3, -5.9 and -6.2 ps from its target (2 stages swapped to SLVT,
  2 taken out). Setup +26.0 ps, 86.17%.
- Route stage: 27 detailed-routing passes to 0 violations, a long tail of one or two markers from the fifth pass on.
  Extraction: setup +15.7 ps, hold +6.8 ps. The targeted slew repair of d43ae8e ran in the route stage's session for
  the first time and repaired 2 nets, the hold repair added buffers, and the ECO's detailed route in that session
  ended at 0 markers (696, 29, 10 and 0):

.. code-block:: text

   eco: slew repair on net441, 1 loads, buffer at (131.85, 98.92) um
   eco: slew repair on input29_test_mode_net, 4 loads, buffer at (131.70, 77.57) um
   eco: 2 nets repaired for slew over 288 ps
   eco: 84 new or resized cells
   eco: 168 nets to route again
   eco: routed in the route stage's session
   eco: 0 router markers left

- Final: setup +15.7 ps at SS, hold +9.7 ps, 137,076 instances, cell area 8,799.8 um2, 86.35%.

The top now passes ``electrical`` (run 18's five pins over the slew limit are gone), and its clock levels pass. It
fails ``clocks`` on five port registers:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 794 s
           fail port_skew/func/SS/clk_core: 0.078726 ns (at most 0.0588), g_ingress[1].u_ingress.stage0_busy$_SDFF_PN0_/CLK at 0.4424, mean 0.3637; 5 of 1278 port registers over
           fail slew/func/TT: 90.821 ps (at most 60), g_ingress[1].u_ingress.stage0_busy$_SDFF_PN0_/CLK; 5 of 11840 pins over
           fail slew/shift/TT: 90.821 ps (at most 60), g_ingress[1].u_ingress.stage0_busy$_SDFF_PN0_/CLK; 5 of 11840 pins over

The five registers (``csr_req[2]``, the ``stage0_busy`` registers of ingress 0, 1 and 3, and ingress 0's ``ready``)
share the leaf net ``clknet_4_7__leaf_clk_core_regs_port_delay_0_3_net``, driven by the last BUFx2 of a port-register
delay chain at (87.2, 150.8) um, with loads up to 23 um north and 21 um west of it. The port-register pass sizes its
chain for one cluster of registers, and the taller slices spread this leaf's registers. This needs the tree stage
again; the two misses stand in ``signoff/pending``.

Sign-off and own checks
-----------------------

Pass 1 (at 4f431d7, the bench of the old rule): the slice's sign-off was SIGNOFF FAIL on ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``electrical`` and ``record``, and the top's on ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``clocks``, ``electrical`` (its stale pending row alone) and ``record``. The bench failures are the old
reference model's predictions against the new RTL.

Pass 2 (at 134d62d, ``signoff run --record`` for both levels, 02:22 to 03:14):

.. code-block:: text

   SIGNOFF OPEN fpr_slice (not signed off): 25 passed; open: mutants, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fpr_top (not signed off): 26 passed; open: clocks, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

- Slice: mutants 25 of 30 against 26 (the five survivors read before), IR 0.40% on VDD and 0.39% on VSS, port skew
  16.5 ps at SS, clock slew 47.1 ps at TT; setup +24.7 ps (``u_decide.recent_valid[1]`` to a clock-gate copy's
  enable), hold +10.1 ps.
- Top: 27 of 30 mutants, IR 1.33% on VDD and 1.30% on VSS (estimates), setup +15.7 ps at SS (``u_slice2/res_valid``
  into egress ``in_result``), hold +9.7 ps at FF, worst signal slew 271.4 ps at SS, the workload 2.411 Gfps and the
  latency 10 cycles.
- Own checks of pass 2: scan shift at both levels (4 and 24 chains), SLVT share (5.80% of the block), the four-state
  run, flat timing (func setup +16.0 ps at SS, hold +4.5 ps at FF), clock levels (slices +7.3, +7.2, -1.7 and -1.9 ps
  from the top at SS), utilization (51.35%, channels 11.916 um) and the power ratio (slice 2.44%, top 7.08%) pass.
  The latency on the top's final netlist with the slice's in every slice (10 cycles, from random and all-ones macro
  contents), the top's IR feed points against its floorplan, and the top's floorplan and scan rules (pin sides, slice
  orientations, 8 chains, every scan flop on a chain) pass as well. The second ``make signoff`` ended at 03:20:54 with
  exit status 0, since every miss is on the pending list.

``runs/signoff.csv`` holds both levels' figures of pass 2.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - slice synthesized cells
     - 22,082
     - 23,606
   * - slice die, utilization
     - 127.926 x 108.0 um, 51.84%
     - 127.926 x 112.32 um, 51.35%
   * - slice setup / hold
     - +31.3 / +10.2 ps
     - +24.7 / +10.1 ps
   * - top die
     - 272.106 x 288.36 um (78,464 um2)
     - 272.106 x 297.0 um (80,815 um2)
   * - top setup / hold
     - +15.3 / +9.8 ps
     - +15.7 / +9.7 ps
   * - pins over the 320 ps slew limit, slice / top
     - 0 / 5
     - 12 / 0
   * - clock levels, worst slice offset at SS
     - -15.4 ps (fails)
     - +7.3 ps (passes)
   * - port skew at SS
     - 24.1 ps
     - 78.7 ps (fails)
   * - workload throughput
     - 2.417 Gfps
     - 2.411 Gfps
   * - early fragments of steady traffic dropped with DROP_NO_WAY
     - (not measured; on 00c0423's RTL 18,588 of 18,588)
     - 0 of 17,798

Not run or unchecked
--------------------

- No ``--release`` run was made for either level.
- Trial 20a was run on the slice alone, outside the route stage's session, at SS only.
- The in-order check of the replacement rule judges the reference model's replacements, and the RTL is held to the
  model by comparison. On 00c0423's RTL the count read 0 while every comparison failed.
- The reset probe no longer shows a walk that left ways live (design review, row 21).
