# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run21_final.png" alt="Routed top of run 21: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 21 (272.106 x 297.0 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 21 is in
[runs/fpr_slice_run21_final.png](runs/fpr_slice_run21_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** Release 1.3 is run 21 ([runs/run21.rst](runs/run21.rst)): one `make signoff` from a
clean clone of c852d82 (05:24 to 09:50 UTC on 2026-12-29), with the RTL of 4f431d7 and two flow changes, the slew
repair of the clock gates' enable nets after the slice's gate copies and the top's port-register delay chains built
per cluster of registers. Each level's sign-off first failed only on pending rows of run 20 that no longer matched a
failing item; with the rows taken out, each was run again with `--record` on the same databases. The slice's sign-off
is SIGNOFF OPEN, 26 passed, on its mutant score alone (25 of 30 against 26), with no pin over the 320 ps slew limit.
The top's sign-off is SIGNOFF OPEN, 27 passed, on `levels` alone (the slice's result), with port skew 23.5 ps at SS
against 58.8 ps and clock slew 33.8 ps at TT against 60 ps. Every one of the project's own checks passes.

**Recent-way replacement rule.** Each set of the fragment table keeps the way used last, the victim is the least
recently used way, and a non-first fragment that finds no entry and no free way claims a resolved victim and parks.
Run 21 against run 20, both on the RTL of 4f431d7 (figures at SS unless named):

| figure | run 20 | run 21 |
|---|---|---|
| early fragments of steady traffic dropped with DROP_NO_WAY (bench `cases`, replacement check) | 0 of 17,798 | the same RTL and bench (not run again in the layout runs) |
| workload throughput (sign-off bench run `workload`) | 2.411 Gfps | 2.411 Gfps |
| slice die, routed utilization | 127.926 x 112.32 um, 51.35% | 127.926 x 112.32 um, 51.35% |
| top die | 272.106 x 297.0 um (80,815 um2) | 272.106 x 297.0 um (80,815 um2) |
| setup / hold, slice | +24.7 / +10.1 ps | +27.2 / +10.0 ps |
| setup / hold, top | +15.7 / +9.7 ps | +5.5 / +8.6 ps |
| pins over the 320 ps slew limit, slice / top | 12 / 0 | 0 / 0 |
| port skew at the top's port registers, SS | 78.7 ps (missed) | 23.5 ps (met) |
| clock slew at the top, TT | 90.8 ps (missed) | 33.8 ps (met) |
| clock levels, worst slice offset from the top at SS | +7.3 ps | +5.8 ps |
| table read cycle, SS (estimate) | +422.2 ps | +430.3 ps |

## Targets and results

Figures come from run 21, recorded in [runs/run21.rst](runs/run21.rst) and listed with every other run in
[runs/runs.rst](runs/runs.rst): one `make signoff` from a clean clone of c852d82, the slice's sign-off again at
c4c414f and the top's at 94b990e on the same databases, and the own checks of that `make signoff`. The RTL is that of
4f431d7. Figures that rest on the typical-only macro views are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.411 Gfps | sign-off bench run `workload` (RTL), run 21 |
| header to PSID at most 10 cycles | 10 cycles on the RTL; 10 cycles on the top's final netlist with the slice's final netlist in every slice, from random and all-ones macro contents | sign-off bench run `latency`, `make latency-netlist`, run 21 |
| clk_core 1.176 ns at SS with OCV, slice | setup +27.2 ps at SS, hold +10.0 ps at FF, both modes, every corner | run 21, sign-off |
| clk_core 1.176 ns at SS with OCV, top | setup +5.5 ps at SS, hold +8.6 ps at FF (+16.7 ps at TT, +27.8 ps at SS), both modes, every corner | run 21, sign-off |
| flat timing across the levels | setup +21.6 ps at SS (+21.6 ps at the slices' ports), hold +8.6 ps at FF (+14.5 ps at the ports), both modes; met | run 21, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +430.3 ps at SS into `compare_key_match[0]` (estimate) | run 21, [runs/fpr_slice_run21_read_cycle_path.txt](runs/fpr_slice_run21_read_cycle_path.txt) |
| slice utilization 51% to 52% (routed) | 51.35% | run 21, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 14,368.6 um2 and 80,815.5 um2 | run 21, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 21, `scripts/utilization` |
| SLVT at most 32% of cells | 5.77% over the block, 7.51% slice, 2.64% top | run 21, `scripts/slvt_share` |
| static IR drop within 3% (1% slice, 2% top) | slice VDD 0.40%, VSS 0.39%; top VDD 1.38%, VSS 1.30%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 21, sign-off |
| standard-cell idle power at most 15% of full load | slice 2.44% (0.190 / 7.792 mW), top with its slices 7.08% (4.010 / 56.636 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 21, `scripts/power_ratio` |
| clock levels balanced within 15 ps | met: slices' register means from the top's at SS +5.8, +3.7, +0.3, +0.6 ps, at FF +6.5, +5.0, +5.9, +6.0 ps | run 21, `scripts/clock_levels` |
| port skew at the port registers at most 58.8 ps | met: top 23.5 ps at SS (0 of 1,277 over), 16.8 ps at TT, 15.7 ps at FF; the slice 16.2 ps at SS | run 21, sign-off `clocks` |
| clock slew at most 60 ps | met: top 33.8 ps at TT; the slice 52.7 ps | run 21, sign-off `clocks` |
| no pin over the 320 ps slew limit | met: slice worst 286.8 ps at SS (a clock-gate enable), top worst 244.6 ps | run 21, sign-off `electrical` |
| sign-off checks mutants (its minimum: 85% caught, 26 of 30) | **missed in the slice**: 25 of 30; top 27 of 30 | run 21, sign-off `mutants` |

Size: the block synthesizes to 139,302 cells (four slices of 23,606 and the top's 44,878), and `scripts/slvt_share`
counts 152,446 placed cells (four slices of 24,556 and the top's 54,222), with 40 macros, against the specification's
estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars' source buffers
and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"), and the placed
counts add the clock trees, scan, hold cells and repair.

Clock insertion delay of run 21 (`scripts/clock_levels`): the top's registers 401.1 ps at SS and 243.0 ps at FF, a
slice's registers 215.7 to 215.8 ps at SS and 130.9 ps at FF from its clock pin. These figures carry the
environment's 5% late derate. Sign-off's own sink table leaves it out and reads the top's `clk_core` mean at 373.8 ps.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), and the
RTL, frozen at 3c0c506 and changed once since, at 4f431d7, for the recent-way replacement rule (the
recent-way bits, the least recently used victim, the claim of a resolved victim by an early fragment, its bench
check and cases, the protocol models, the review rows 17 to 21, and the slice's outline derived again for the bits).
The interface and the integration notes describe the RTL of 4f431d7, including when a SWEEP_INTERVAL write takes
effect, the epoch step, the register write values, when the counts move, rule access under contention, reset timing,
`csr_ready`, the ignored request fields, the `clk_reg` frequency and back-pressure on every pipe. In run 21 the
slice passes every check of its sign-off but its mutant score, `electrical` among them (no pin over the 320 ps slew
limit, since the tree stage repairs the clock gates' enable nets after the gate copies), with its utilization in the
window. The top passes every check of its sign-off but `levels`: setup and hold in both modes at every corner,
`clocks` (port skew 23.5 ps at SS, clock slew 33.8 ps at TT, with the port-register chains built per cluster),
`electrical`, routing with no router marker, clean DRC, LVS and routing checks, and static IR drop within 2% on both
rails. Flat timing across both levels passes in both modes at SS and FF. Scan shift through 24 and 4 chains, the
four-state run, SLVT share, clock levels, channels, utilization, the idle-to-full power ratio, the latency on both
final netlists, the top's IR feed points and the top's floorplan and scan rules pass. The ECO's targeted slew repair
runs in the route stage's session at both levels and routes what it changes. The hand-off views were written from
run 21 and read back (24 views).

Open, each listed in `signoff/pending` with its figure:
- Slice mutants: 25 of 30 caught against 26 at the draw of the new RTL. The five survivors are those read before,
  none of which changes a port in a reachable cycle. The top's `levels` check stays open on the slice's result, so
  neither level is signed off.

Open, outside the pending list:
- The reset probe no longer shows a clearing walk that left ways live, since the least recently used victim takes
  such a way without a miss (design review, row 21).
- The slice's insertion aim (200 ps at SS) and the power aim (-10% at full load) of the clock and hold recovery stay
  missed, as recorded for run 18 ([runs/run18_trials/README.rst](runs/run18_trials/README.rst)).
- The top's setup slack fell from +15.7 ps in run 20 to +5.5 ps in run 21, on a path from a slice's output through the
  return crossbar. It passes; its cause was not looked for.
- No `--release` run was made for run 21.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| sim/ | behavioural macro models written against the LEF pins, and the clock-gate model for Icarus |
| tb/ | the testbench, its reference model and the four-state check's bench |
| model/ | the Murphi protocol models (`make model`) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | the Tcl flow: a small library, one stage script each, setup, floorplan, clock and ECO files per block, and the hand-off views' scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks, the layout picture, measurements (hold cells by class, route correlation) and the larger clock gates' models for the own netlist simulations (scripts/cells/) |
| doc/ | specification, interface, protocol models, design review, integration notes |
| mk/ | the hand-off rules, included by the Makefile |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | bench cases and the bad inputs of the project's own checks |

## Tools

The project needs these tools on PATH, as the machine provides them: `signoff` (the sign-off command), `yosys` with
`read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state check and its failing
copy, the slice flow through placement with the floorplan and scan checks, the self-tests of the flat-timing,
clock-level, utilization and hand-off checks, and `signoff run --early` on the placed slice and the synthesized top. On a
clean clone of 0097fe8 with an empty HOME it took 11 minutes 43 s (16 passed), with no other run on the machine;
the commits after it change documents only.

Other targets: `make slice-final` and `make top-final` (to GDS), `make slice-views` and `make top-views`,
`make pictures` (the layout pictures, with `SLICE_RUN` and `TOP_RUN` naming the runs in their legends),
`make congestion-picture` (a level's congestion map from its global route's report),
`make congestion-map` (the same from the guides in a level's `5_grt.odb`, which needs no overflow),
`make signoff` (both levels to GDS, a whole sign-off run of each, the slice's beside the top's build, and
`make own-checks` beside the top's sign-off run: scan shift at both levels,
SLVT share, the four-state check, flat timing, clock levels, utilization, the idle-to-full power ratio, the latency
on both final netlists, the top's IR feed points against its floorplan (`make bump-sources-check`) and the top's
floorplan and scan rules on its placed database (`make floorplan-top`: pin sides, slice orientations, chains), each
filing its miss in `signoff/pending`), `make latency-netlist` and its self-test
`make latency-netlist-selftest`, and `make model`. `make read-cycle-path` writes the routed slice's worst table
read-cycle path. `make hold-cells` counts both levels' tree-stage hold cells by class (`scripts/hold_cells.tcl`; its
self-test `make hold-cells-selftest` sees it fail on a placement without hold cells), and
`scripts/route_correlation.py build/LEVEL/reports` compares the setup slack of every endpoint on the global routes
with the extraction, from the tables that the ECO writes in the route stage's session, and with `--paths` splits the
change on the worst paths into clocks, cells, wires and setup time. `scripts/bump_sources` writes the top's IR feed
points into `signoff/fpr_top.toml` from its floorplan; run it whenever the die or the M9 straps move. Build outputs go to `build/`.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF at each corner, SDC by mode, the
floorplan DEF with a pin table, and the power view) are written into `build/handoff` from the routed databases as
they stand, which the target never rebuilds, and from both levels' sign-off reports:

    make handoff HANDOFF_RUN="run 21, both levels"
    make handoff-check

From run 21 the views took 35 minutes 15 s in two passes (the first beside the top's second sign-off run, which
emptied the sign-off folder that the power view reads; the second after it), 8 minutes of them in the bench activity
and 17 in the scan-shift activity for the power view, and the read-back took about 3 minutes and passed on all 24 views
(clk_core insertion 388.4 ps at SS, 237.2 ps at FF). `make shift-power` runs the scan-shift power
measurement alone, and `make shift-power-selftest` sees it fail with `scan_en` held low. The integration notes
(doc/integration.rst) quote this hand-off.

## Release

Release 1.3 is run 21 ([runs/run21.rst](runs/run21.rst)), built from commit c852d82 with the RTL of 4f431d7; the
slice's sign-off was run again at c4c414f and the top's at 94b990e, and its records, figures and hand-off notes are in
the commits up to this README's. **It is not signed off**: the items under "Open" above stay open. No `--release` run
was made.

`make signoff SIGNOFF_RUN="signoff run --record"` began in a clean clone of c852d82 at 05:24 (UTC). It built the slice
to its views in 51 minutes and the top to its GDS in another 2 hours 48 minutes (route stage with its ECO 2 hours 27
minutes), with 8 threads for routing and 4 elsewhere, ran the slice's sign-off at `-j 6` beside the top's build and
the top's at `-j 8` with the own checks beside it, and ended at 09:49:58 with exit status 2: each level's sign-off
failed only on pending rows of run 20 that no longer matched a failing item, and every own check passed. The rows
were taken out (c4c414f for the slice's slew row, 94b990e for the top's two clocks rows; the pending list, records
and documents only, none of which a stage reads), the clone was moved to each, and each level's sign-off was run
again with `--record` on the same databases:

| level | `signoff run --record` |
|---|---|
| fpr_slice (at c4c414f, 06:43 to 07:01) | SIGNOFF OPEN, 26 passed, mutants (25 of 30 against 26) open; figures written to `runs/signoff.csv` |
| fpr_top (at 94b990e, 14:35 to 15:15) | SIGNOFF OPEN, 27 passed, levels (the slice's result) open; figures written |

In the clone, where no locked limits lie beside the checkout, sign-off's `lock` check was not applicable; `signoff
lock` in the working checkout passed. The trial scripts of runs 18 to 21 (`runs/run18_trials`, `runs/run19_trials`,
`runs/run20_trials`, `runs/run21_trials`) stay outside the build and CI, and run at the commits that their READMEs
name: run 18's and 19's on the databases of f40edd9 and 0219a6f, trial 20a at 4f431d7 on that commit's routed slice,
and run 21's trials at c852d82 on run 20's placements (the databases of 4f431d7).

Release 1.2 is run 20, built from commit 4f431d7 ([runs/run20.rst](runs/run20.rst)); its figures are the "run 20"
column above. Release 1.1 is run 18, built from commit f40edd9 ([runs/run18.rst](runs/run18.rst)).

Release 1.0 is run 13, built from commit 0b49c44; runs 14 to 17 followed it, and run 17 ([runs/run17.rst](runs/run17.rst))
was the last rebuild before the clock and hold recovery, with no item of either level failing and the slice's mutant
score open. Its figures are in runs/run17.rst.
