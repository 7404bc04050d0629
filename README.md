# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run18_final.png" alt="Routed top of run 18: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 18 (272.106 x 288.36 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 18 is in
[runs/fpr_slice_run18_final.png](runs/fpr_slice_run18_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** Release 1.1 is run 18: one `make signoff` from a clean clone of f40edd9, in
3 hours 38 minutes (02:07 to 05:46 UTC; [runs/run18.rst](runs/run18.rst)). The slice's `--release` run is SIGNOFF FAIL on its mutant score
alone (24 of 30 against 26), with every other check passing. The top's `--release` run is SIGNOFF FAIL on `electrical` and on `levels` (the slice's result), with its record and
every other check passing. Two
misses are new in run 18 and stand in `signoff/pending` with their figures: five pins of the top over the 320 ps
slew limit at SS (up to 343.4 ps: one scan-input wire and four clock-gate clock pins on a tree net that the advance
passes loaded), and the clock levels, where `u_slice3`'s registers stand 15.4 ps ahead of the top's mean at SS
against 15 ps. Every other own check passes.

**Clock and hold recovery.** Run 18 against run 17, each from one clean rebuild (figures at SS unless named):

| figure | run 17 | run 18 |
|---|---|---|
| hold cells at the tree stage, slice / top | 3,506 / 14,529 | 858 / 4,849 |
| hold cells in the final databases, slice / top | 3,775 / 15,017 | 883 / 5,728 |
| placed cells, slice / top / whole block | 26,213 / 65,069 / 169,921 | 23,052 / 55,514 / 147,722 |
| the top's utilization of its placeable area | 87.78% | 86.28% |
| slice register insertion from its pin, SS / TT / FF (views) | 327.1 / 243.5 / 195.9 ps | 217.7 / 165.3 / 135.7 ps |
| top register insertion, SS / FF (`scripts/clock_levels`, with the 5% late derate) | 636.1 / 380.4 ps | 400.0 / 245.4 ps |
| top `clk_core` insertion, mean at SS / TT / FF (hand-off view) | 622.0 / 463.2 / 373.5 ps | 388.1 / 292.2 / 239.7 ps |
| setup / hold, slice | +44.6 / +9.7 ps | +31.3 / +10.2 ps |
| setup / hold, top | +12.5 / +7.4 ps | +15.3 / +9.8 ps |
| flat timing, func setup at SS / hold at FF | +19.5 / +7.4 ps | +23.3 / +9.8 ps |
| standard-cell power at TT, full load, slice | 7.418 mW (clock network 1.873) | 7.397 mW (clock network 1.906), -0.3% |
| standard-cell power at TT, full load, top with its slices | 55.518 mW (clock network 14.704) | 54.380 mW (clock network 14.317, 26.3%), -2.0% |
| standard-cell power at TT, idle, slice / top | 0.241 / 4.619 mW | 0.193 / 4.180 mW |
| dies, slice / top | 127.926 x 111.78 um (14,300 um2) / 272.106 x 295.92 um (80,522 um2) | 127.926 x 108.0 um (13,816 um2) / 272.106 x 288.36 um (78,464 um2) |

The aims of the recovery: hold cells halved at each level (met: 24% of run 17's in the slice, 33% at the top's tree
stage and 38% in its final database); slice insertion at most 200 ps at SS (missed at 217.7 ps after three
attempts); top register insertion at most 450 ps at SS (met: 400.0 ps); 10% less full-load standard-cell power
(missed: -0.3% and -2.0% after three attempts, the registers' own clock pins and the leaf wiring being most of what
is left). The ECO now routes what it changes in the route stage's session at both levels (the top's: 57 hold
buffers, 114 nets, 0 router markers).

## Targets and results

Figures come from run 18, recorded in [runs/run18.rst](runs/run18.rst) and listed with every other run in
[runs/runs.rst](runs/runs.rst): one `make signoff` from a clean clone of f40edd9. The RTL is frozen at 3c0c506.
Figures that rest on the typical-only macro views are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.417 Gfps | sign-off bench run `workload` (RTL), run 18 |
| header to PSID at most 10 cycles | 10 cycles on the RTL, on the slice's final netlist, on the top's final netlist with the slices as RTL, and on the top's final netlist with the slice's final netlist in every slice | sign-off bench run `latency`, `make latency-netlist`, run 18 |
| clk_core 1.176 ns at SS with OCV, slice | setup +31.3 ps at SS, hold +10.2 ps at FF, both modes, every corner | run 18, sign-off |
| clk_core 1.176 ns at SS with OCV, top | setup +15.3 ps at SS, hold +9.8 ps at FF (+18.3 ps at TT, +27.8 ps at SS), both modes, every corner | run 18, sign-off |
| flat timing across the levels | setup +23.3 ps at SS (+35.8 ps at the slices' ports), hold +9.8 ps at FF (+18.3 ps at the ports), both modes; met | run 18, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +412.0 ps at SS into `compare_key_match[0]` (estimate) | slice run 16, [runs/fpr_slice_run16_read_cycle_path.txt](runs/fpr_slice_run16_read_cycle_path.txt); not measured again on run 18 |
| slice utilization 51% to 52% (routed) | 51.84% | run 18, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 13,816.0 um2 and 78,464.5 um2 | run 18, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 18, `scripts/utilization` |
| SLVT at most 32% of cells | 6.41% over the block, 8.70% slice, 2.61% top | `scripts/slvt_share` on run 18 |
| static IR drop within 3% (1% slice, 2% top) | slice VDD 0.39%, VSS 0.45%; top VDD 1.30%, VSS 1.84%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 18, sign-off |
| standard-cell idle power at most 15% of full load | slice 2.60% (0.193 / 7.397 mW), top with its slices 7.69% (4.180 / 54.380 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 18, `scripts/power_ratio` |
| clock levels balanced within 15 ps | **missed**: slices' register means from the top's at SS -11.1, -12.1, -14.8, -15.4 ps, at FF -5.7, -7.3, -5.1, -5.7 ps | run 18, `scripts/clock_levels` |
| port skew at the top's port registers at most 58.8 ps | SS 24.1 ps, TT 36.8 ps, FF 46.9 ps (0 of 1,277 over); met | run 18, sign-off `clocks` |
| no pin over the 320 ps slew limit | **missed at the top**: 5 pins at SS (up to 343.4 ps), 1 at TT and FF; the slice passes | run 18, sign-off `electrical` |

Size: the block synthesizes to 133,206 cells (four slices of 22,082 and the top's 44,878), and sign-off counts
147,722 placed cells (four slices of 23,052 and the top's 55,514), with 40 macros, against the specification's
estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars' source buffers
and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"), and the placed
counts add the clock trees, scan, hold cells and repair.

Clock insertion delay of run 18 (`scripts/clock_levels`): the top's registers 400.0 ps at SS and 245.4 ps at FF, a
slice's registers 215.0 to 215.3 ps at SS and 131.0 to 131.1 ps at FF from its clock pin. These figures carry the
environment's 5% late derate. Sign-off's own sink table leaves it out and reads the top's `clk_core` mean at 370.7 ps.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), RTL
freeze at 3c0c506, and the outline derived again from the routed area after the clock and hold recovery (doc/plan.rst,
"Outline after the clock and hold recovery"). In run 18 the slice passes every check of its whole sign-off runs except
the mutant score (and, before its figures were recorded, the record), with its utilization in the window. The top passes setup and hold in both modes at every corner,
port skew at every corner, clock slew, routing with no router marker, clean DRC, LVS and routing checks, static IR
drop within 2% on both rails, and every check but `electrical`. Flat timing across both levels passes in both modes at
SS and FF. Scan shift through 24 and 4 chains, the four-state run, SLVT share, channels, utilization, the idle-to-full
power ratio and the latency on both final netlists pass. The ECO runs in the route stage's session and routes what it changes at both
levels. The hand-off views were written from run 18 and read back (24 views).

Open, each listed in `signoff/pending` with its figure:
- Slice mutants: 24 of 30 caught against 26, after three attempts at better tests; five survivors change no port in
  any reachable state and the sixth only moves cycles whose order the specification leaves free. The top's `levels`
  check stays open on it, so neither level is signed off.
- `fpr_top:electrical`: five pins over the 320 ps slew limit at SS in run 18. `wire13513/A` (343.4 ps, and 331.3 and
  325.8 ps at TT and FF) is the scan-input wire of 223 um from a long-wire buffer at the south port to the head of
  chain 19 after the reorder. `_73559_`, `_73556_`, `_73560_` and `_73557_` (320.6 to 327.4 ps) are clock gates on a
  level-1 net of the top's tree that the eight advance passes loaded with 27 inputs (111.8 fF), up to 113 um from its
  driver. Holding the advance passes to the 45 um long-leaf bound (top tree trial L7) left a gated group 80 ps late,
  so it was not taken.
- `clock_levels`: `u_slice3`'s registers 15.4 ps ahead of the top's mean at SS (bound 15 ps). The trim aims the slices
  8 ps ahead at the tree stage, which centred run 17's routed result; with the slices' chains now fed from the port's
  net, routing took them a further 3.1 to 7.4 ps ahead.

Open, outside the pending list:
- The slice's insertion aim (200 ps at SS): 217.7 ps after three attempts (the gates cloned at their clusters with the
  root gate on the port's net; the ICGx8DC root gate; clustering of 60 um or 30 registers, which moved nothing). The
  root gate takes 36 to 46 ps with the port's long wire at its input and the tree builder builds three stages to the
  clones ([runs/run18_trials/README.rst](runs/run18_trials/README.rst)).
- The power aim (-10% at full load): -0.3% in the slice and -2.0% at the top after three attempts (the hold cells, the
  slice's cloned gates, the top's tree without the slices). Of the top's 54.380 mW, the sequential cells take 22.047
  mW and the clock network 14.317 mW (run 17: 21.861 and 14.704 mW), and the combinational cells, with the hold cells
  taken out, fell from 18.967 to 18.034 mW.
- The setup lost between the top's global route and its extraction, traced on run 18 (`scripts/route_correlation.py
  --paths`): 8.3 ps at the worst endpoint (27.7 to 19.4 ps). The top's clock arrivals read 12 to 38 ps earlier extracted than
  on the global routes. On the paths from the slices, whose own insertion comes from their extracted views, the launch
  moves only by the top's part up to the slice's pin (-18.7 ps) and the top's capturing registers by their whole tree
  (-22.7 to -25.9 ps), so each such path loses 4 to 7 ps; their data cells add 0 to 7 ps. Why the extraction reads the clock
  nets faster than the global route's estimate was not traced.
- Partly reconciled: the clock-level script's top register mean lies about 30 ps over sign-off's sink mean (400.0 ps
  against 370.7 ps in run 18); on run 16 most of it was the environment's 5% late derate, which the script's arrivals
  carry and sign-off's table leaves out ([runs/run17.rst](runs/run17.rst)). The levels compare like with like, so
  their offsets stand.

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
clean clone of a0df2db with an empty HOME it took 7 minutes 3 s (16 passed), with no other run on the machine; the
commit after it changes this line only.

Other targets: `make slice-final` and `make top-final` (to GDS), `make slice-views` and `make top-views`,
`make pictures` (the layout pictures, with `SLICE_RUN` and `TOP_RUN` naming the runs in their legends),
`make congestion-picture` (a level's congestion map from its global route's report),
`make congestion-map` (the same from the guides in a level's `5_grt.odb`, which needs no overflow),
`make signoff` (both levels to GDS, a whole sign-off run of each, the slice's beside the top's build, and
`make own-checks` beside the top's sign-off run: scan shift at both levels,
SLVT share, the four-state check, flat timing, clock levels, utilization, the idle-to-full power ratio, the latency
on both final netlists and the top's IR feed points against its floorplan (`make bump-sources-check`), each filing
its miss in `signoff/pending`), `make latency-netlist` and its self-test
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

    make handoff HANDOFF_RUN="top run 18, slice run 18"
    make handoff-check

From top run 18 and slice run 18 the views took 28 minutes 24 s with the read-back, 6 minutes of them in the bench
activity and 13 in the scan-shift activity for the power view, and the read-back passed on all 24 views (clk_core
insertion 388.1 ps at SS, 239.7 ps at FF). `make shift-power` runs the scan-shift power measurement alone, and
`make shift-power-selftest` sees it fail with `scan_en` held low. The integration notes (doc/integration.rst) quote
this hand-off.

## Release

Release 1.1 is run 18, built from commit f40edd9; its records, figures and hand-off notes are in the commits up to this README's. **It is not signed off**: the
items under "Open" above stay open, and the `--release` runs fail on them.

`make signoff` began in a clean clone of f40edd9 at 02:07 (UTC) and ended at 05:45:40, after 3 hours 38 minutes (652% of a CPU, largest resident set 25.3 GB, the top's route stage), with 8
threads for routing and 4 elsewhere. It built the slice to its views in 35 minutes and the top to its GDS in another
2 hours 22 minutes (route stage with its ECO 2 hours 9 minutes). The slice's sign-off run took 8 minutes beside the
top's build, the top's 29 minutes, and `make -k own-checks` 41 minutes beside it. The checkout moved twice while it
ran, each time to commits that change no stage's input: to 4fa3ce5 at 03:06 (records, trial scripts,
`scripts/route_correlation.py`, the slice's figures in `runs/signoff.csv` and its record row's removal from the
pending list), and to 126df27 at 03:30 (fetched first as ae90996, the same files under an earlier message), whose IR feed points in `signoff/fpr_top.toml` were generated again from this
run's floorplan before the top's sign-off read them. An earlier `make signoff` at 59cafb6 (01:32) was stopped at 02:00
in the slice's route stage, when the top's tree trials had shown the change of 6e967d7 and f40edd9.

| level | `signoff run` in `make signoff` | `--record` | `--release` |
|---|---|---|---|
| fpr_slice | SIGNOFF OPEN, 26 passed, mutants and record open | 20 figures written; record failed on its stale pending row alone | SIGNOFF FAIL, 27 passed, record passed, mutants failed (11 minutes at `-j 6`, beside the top's route) |
| fpr_top | SIGNOFF FAIL, 26 passed, electrical failed, levels and record open | SIGNOFF FAIL, 26 passed, electrical failed and record on its stale pending row; figures written (47 minutes at `-j 4`, beside the sign-off run and the own checks) | SIGNOFF FAIL, 27 passed, record passed, electrical and levels failed (25 minutes at `-j 8`, beside the hand-off) |

Release 1.1's own checks: scan shift at both levels, the four-state run, SLVT share, flat timing, utilization and
channels, the power ratio and the latency on both final netlists pass, and the clock levels fail (`u_slice3` -15.4 ps at SS). `make
bump-sources-check`, added after the run, passes on its floorplan. In the clone, where no locked limits lie beside the
checkout, sign-off's `lock` check was not applicable; `signoff lock` in the working checkout passed.

Release 1.0 is run 13, built from commit 0b49c44; runs 14 to 17 followed it, and run 17 ([runs/run17.rst](runs/run17.rst))
was the last rebuild before the clock and hold recovery, with no item of either level failing and the slice's mutant
score open. Its figures are the "run 17" column above.
