# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run20_final.png" alt="Routed top of run 20: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 20 (272.106 x 297.0 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 20 is in
[runs/fpr_slice_run20_final.png](runs/fpr_slice_run20_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** Release 1.2 is run 20 ([runs/run20.rst](runs/run20.rst)): one `make signoff` from a
clean clone of 4f431d7 (22:13 to 02:22 UTC), whose RTL adds the fragment table's recent-way bits, and a second `make
signoff` in the same clone at 134d62d, which found every stage up to date and ran both sign-off runs and the own
checks again with the bench that follows the new rule. The slice's sign-off is SIGNOFF OPEN on its mutant score (25
of 30 against 26) and on 12 clock-gate enable pins over the 320 ps slew limit at SS (up to 329.7 ps). The top's sign-off is SIGNOFF OPEN, 26 passed, on `clocks` (port skew 78.7 ps at SS against 58.8 ps and clock slew 90.8 ps at TT against 60 ps, at five port registers on one leaf) and on `levels` (the slice's result). The top's slew misses of run 18 and the clock levels are closed. Every one of the project's own checks passes, the top's floorplan and scan rules now among them.

**Recent-way replacement rule.** Each set of the fragment table keeps the way used last, the victim is the least
recently used way, and a non-first fragment that finds no entry and no free way claims a resolved victim and parks.
Run 20 against run 18 (figures at SS unless named):

| figure | run 18 | run 20 |
|---|---|---|
| early fragments of steady traffic dropped with DROP_NO_WAY (bench `cases`, replacement check) | not measured (00c0423's RTL: 18,588 of 18,588) | 0 of 17,798 |
| workload throughput (sign-off bench run `workload`) | 2.417 Gfps | 2.411 Gfps |
| slice synthesized cells | 22,082 | 23,606 |
| slice die, routed utilization | 127.926 x 108.0 um, 51.84% | 127.926 x 112.32 um, 51.35% |
| top die | 272.106 x 288.36 um (78,464 um2) | 272.106 x 297.0 um (80,815 um2) |
| setup / hold, slice | +31.3 / +10.2 ps | +24.7 / +10.1 ps |
| setup / hold, top | +15.3 / +9.8 ps | +15.7 / +9.7 ps |
| pins over the 320 ps slew limit, slice / top | 0 / 5 | 12 / 0 |
| clock levels, worst slice offset from the top at SS | -15.4 ps (missed) | +7.3 ps (met) |
| port skew at the top's port registers, SS | 24.1 ps | 78.7 ps (missed) |
| table read cycle, SS (estimate) | +412.0 ps (run 16) | +422.2 ps |

## Targets and results

Figures come from run 20, recorded in [runs/run20.rst](runs/run20.rst) and listed with every other run in
[runs/runs.rst](runs/runs.rst): one `make signoff` from a clean clone of 4f431d7, and its sign-off runs and own checks
again at 134d62d on the same databases. The RTL is that of 4f431d7. Figures that rest on the typical-only macro views
are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.411 Gfps | sign-off bench run `workload` (RTL), run 20 |
| header to PSID at most 10 cycles | 10 cycles on the RTL; 10 cycles on the top's final netlist with the slice's final netlist in every slice, from random and all-ones macro contents | sign-off bench run `latency`, `make latency-netlist`, run 20 |
| clk_core 1.176 ns at SS with OCV, slice | setup +24.7 ps at SS, hold +10.1 ps at FF, both modes, every corner | run 20, sign-off |
| clk_core 1.176 ns at SS with OCV, top | setup +15.7 ps at SS, hold +9.7 ps at FF (+15.1 ps at TT, +19.8 ps at SS), both modes, every corner | run 20, sign-off |
| flat timing across the levels | setup +16.0 ps at SS (+30.8 ps at the slices' ports), hold +4.5 ps at FF (+4.5 ps at the ports), both modes; met | run 20, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +422.2 ps at SS into `compare_key_match[0]` (estimate) | run 20, [runs/fpr_slice_run20_read_cycle_path.txt](runs/fpr_slice_run20_read_cycle_path.txt) |
| slice utilization 51% to 52% (routed) | 51.35% | run 20, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 14,368.6 um2 and 80,815.5 um2 | run 20, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 20, `scripts/utilization` |
| SLVT at most 32% of cells | 5.80% over the block, 7.51% slice, 2.68% top | run 20, `scripts/slvt_share` |
| static IR drop within 3% (1% slice, 2% top) | slice VDD 0.40%, VSS 0.39%; top VDD 1.33%, VSS 1.30%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 20, sign-off |
| standard-cell idle power at most 15% of full load | slice 2.44% (0.190 / 7.792 mW), top with its slices 7.08% (4.007 / 56.622 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 20, `scripts/power_ratio` |
| clock levels balanced within 15 ps | met: slices' register means from the top's at SS +7.3, +7.2, -1.7, -1.9 ps, at FF +6.7, +6.4, +5.6, +5.5 ps | run 20, `scripts/clock_levels` |
| port skew at the top's port registers at most 58.8 ps | **missed at SS**: 78.7 ps (5 of 1,278 over); TT 56.2 ps, FF 42.8 ps; the slice 16.5 ps | run 20, sign-off `clocks` |
| clock slew at most 60 ps | **missed at the top**: 90.8 ps at TT on the same five registers; the slice 47.1 ps | run 20, sign-off `clocks` |
| no pin over the 320 ps slew limit | **missed in the slice**: 12 pins at SS (up to 329.7 ps); the top passes (worst 271.4 ps) | run 20, sign-off `electrical` |

Size: the block synthesizes to 139,302 cells (four slices of 23,606 and the top's 44,878), and `scripts/slvt_share`
counts 152,221 placed cells (four slices of 24,551 and the top's 54,017), with 40 macros, against the specification's
estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars' source buffers
and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"), and the placed
counts add the clock trees, scan, hold cells and repair.

Clock insertion delay of run 20 (`scripts/clock_levels`): the top's registers 390.6 ps at SS and 236.2 ps at FF, a
slice's registers 215.8 to 216.0 ps at SS and 131.0 to 131.1 ps at FF from its clock pin. These figures carry the
environment's 5% late derate. Sign-off's own sink table leaves it out and reads the top's `clk_core` mean at 363.7 ps.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), and the
RTL, frozen at 3c0c506 and changed once since, at 4f431d7, for the recent-way replacement rule (the
recent-way bits, the least recently used victim, the claim of a resolved victim by an early fragment, its bench
check and cases, the protocol models, the review rows 17 to 21, and the slice's outline derived again for the bits).
The interface and the integration notes describe the RTL of 4f431d7, including when a SWEEP_INTERVAL write takes
effect, the epoch step, the register write values, when the counts move, rule access under contention, reset timing,
`csr_ready`, the ignored request fields, the `clk_reg` frequency and back-pressure on every pipe. In run 20 the slice passes every check of its
sign-off but its mutant score and `electrical`, with its utilization in the window. The top passes setup and hold in both modes at every corner, `electrical`, routing with no router marker, clean DRC, LVS and routing checks, static IR drop within 2% on both rails, and every check but `clocks` and `levels`. Flat timing across both
levels passes in both modes at SS and FF. Scan shift through 24 and 4 chains, the four-state run, SLVT share, clock
levels, channels, utilization, the idle-to-full power ratio, the latency on both final netlists, the top's IR feed points and the top's floorplan and scan rules pass. The ECO's targeted slew repair runs in the
route stage's session and routes what it changes. The hand-off views were written from run 20 and read back (24 views).

Open, each listed in `signoff/pending` with its figure:
- Slice mutants: 25 of 30 caught against 26 at the draw of the new RTL. The five survivors are those read before,
  none of which changes a port in a reachable cycle. The top's `levels` check stays open on the slice's result, so
  neither level is signed off.
- `fpr_slice:electrical:slew/*`: 12 pins over the 320 ps slew limit at SS (up to 329.7 ps), all on the enable net of
  one clock gate and its six copies. The targeted slew repair, run alone on a copy of the routed slice (trial 20a),
  left no pin over the limit at SS; it changes the slice's views, so it waits for the next run of both levels.
- `fpr_top:clocks`: port skew 78.7 ps at SS against 58.8 ps, and clock slew 90.8 ps at TT against 60 ps, at five port
  registers on one leaf of a port-register delay chain, whose last BUFx2 drives registers up to 23 um away. It needs
  the tree stage again.

Open, outside the pending list:
- The reset probe no longer shows a clearing walk that left ways live, since the least recently used victim takes
  such a way without a miss (design review, row 21).
- The slice's insertion aim (200 ps at SS) and the power aim (-10% at full load) of the clock and hold recovery stay
  missed, as recorded for run 18 ([runs/run18_trials/README.rst](runs/run18_trials/README.rst)).
- No `--release` run was made for run 20.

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
clean clone of aa772ba with an empty HOME it took 9 minutes 41 s (16 passed), with no other run on the machine;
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

    make handoff HANDOFF_RUN="run 20, both levels"
    make handoff-check

From run 20 the views took 55 minutes 53 s beside the top's sign-off run and the own checks, 27 minutes of them in the
bench activity and 17 in the scan-shift activity for the power view, and the read-back took 2 minutes 32 s and passed
on all 24 views (clk_core insertion 379.6 ps at SS, 231.1 ps at FF). `make shift-power` runs the scan-shift power
measurement alone, and `make shift-power-selftest` sees it fail with `scan_en` held low. The integration notes
(doc/integration.rst) quote this hand-off.

## Release

Release 1.2 is run 20, built from commit 4f431d7 and signed off again at 134d62d; its records, figures and hand-off
notes are in the commits up to this README's. **It is not signed off**: the items under "Open" above stay open. No
`--release` run was made.

`make signoff` began in a clean clone of 4f431d7 at 22:13:18 (UTC). It built the slice to its views in 44 minutes and
the top to its GDS in another 2 hours 40 minutes (route stage with its ECO 2 hours 21 minutes), with 8 threads for
routing and 4 elsewhere. It was stopped at 02:22, during the own checks, once both sign-off runs had ended, and the
clone was moved to 134d62d (the bench, the reference model, the protocol models, the pending list, the IR feed points,
records and documents, none of which a stage reads). `make signoff SIGNOFF_RUN="signoff run --record"` then found
every stage up to date, ran the slice's sign-off at `-j 6`, then the top's at `-j 8` with the own checks beside it (02:22 to
03:14), and ended at 03:20:54 with exit status 0. An earlier start at 933caa6 (22:01) was stopped in the
slice's route stage when the review changed the victim choice.

| level | `signoff run --record` at 134d62d |
|---|---|
| fpr_slice | SIGNOFF OPEN, 25 passed, mutants (25 of 30 against 26) and electrical (12 pins over the slew limit) open; figures written to `runs/signoff.csv` |
| fpr_top | SIGNOFF OPEN, 26 passed, clocks (port skew and clock slew at five port registers) and levels open; figures written |

In the clone, where no locked limits lie beside the checkout, sign-off's `lock` check was not applicable; `signoff
lock` in the working checkout passed. The ECO trial scripts of runs 18 to 20 (`runs/run18_trials`,
`runs/run19_trials`, `runs/run20_trials`) stay outside the build and CI, and run at the commits that their READMEs name
(run 18's and 19's on the databases of f40edd9 and 0219a6f, run 20's on those of 4f431d7).

Release 1.1 is run 18, built from commit f40edd9 ([runs/run18.rst](runs/run18.rst)); its figures are the "run 18"
column above.

Release 1.0 is run 13, built from commit 0b49c44; runs 14 to 17 followed it, and run 17 ([runs/run17.rst](runs/run17.rst))
was the last rebuild before the clock and hold recovery, with no item of either level failing and the slice's mutant
score open. Its figures are in runs/run17.rst.
