# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run13_final.png" alt="Routed top of run 13: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 13 (272.11 x 295.92 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 13 is in
[runs/fpr_slice_run13_final.png](runs/fpr_slice_run13_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** Run 13 rebuilt both levels with one `make signoff` from a clean checkout, with
no stage changed while it ran. The slice's sign-off run is SIGNOFF OPEN on its mutant score alone. The top's is
SIGNOFF OPEN with 27 checks passed: setup, hold, slew, IR drop, DRC, LVS and routing pass, and port skew at SS and TT
and the slice's mutant score stay open. Of the project's own checks only the clock levels miss, by 2.4 ps at one
slice at SS. Every open item is listed below with its figure.

Runs 14 and 15, two more `make signoff` runs from a clean checkout, did not finish: each was stopped in the top's ECO
stage, whose incremental route of two hold buffers went over the whole top. In run 15 the routed top already met
setup (+20.0 ps) and hold (+6.1 ps) before its ECO, and the ECO repaired a clock-gate enable at +28.5 ps only because
the scan-hop hold pass of d176862 left it at that pass's 30 ps margin; that pass had also held only 14 of the top's
11,840 scan inputs. Both faults are fixed after the run (7b79b95, 40d3bb6), and neither fix has been routed. On a
trial copy of run 15's routed top taken past its ECO by hand, a whole sign-off run is SIGNOFF OPEN with 28 checks
passed and only `levels` open, port skew included (55.4 ps at SS), and of the own checks only the clock levels miss
(`u_slice0` +20.2 ps at SS) ([runs/run15.rst](runs/run15.rst), picture
[runs/fpr_top_run15_trial.png](runs/fpr_top_run15_trial.png)). The figures below stay run 13's.

## Targets and results

Figures come from run 13, recorded in [runs/run13.rst](runs/run13.rst) and listed with every other run in
[runs/runs.rst](runs/runs.rst). The RTL is frozen at 3c0c506. Run 13 is one `make signoff` from a clean clone of
6721cf5, whose checkout moved to 0b49c44 before any top stage began (a top-only setting), so every stage ran on the
files of 0b49c44 (see "Release" below). Figures that rest on the typical-only macro views are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.417 Gfps | sign-off bench run `workload` (RTL), run 13 |
| header to PSID at most 10 cycles | 10 cycles on the RTL, on the slice's final netlist, on the top's final netlist with the slices as RTL, and on the top's final netlist with the slice's final netlist in every slice | sign-off bench run `latency` and its gate-level runs, `make latency-netlist`, run 13 |
| clk_core 1.176 ns at SS with OCV, slice | setup +44.6 ps at SS, hold +9.7 ps at FF, both modes, every corner | run 13, sign-off |
| clk_core 1.176 ns at SS with OCV, top | setup +2.6 ps at SS, hold +0.9 ps at FF, both modes, every corner | run 13, sign-off |
| flat timing across the levels | setup +2.6 ps at SS (+28.9 ps at the slices' ports), hold +0.9 ps at FF (+12.2 ps at the ports), both modes; met | run 13, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +412.0 ps at SS into `compare_key_match[0]` (estimate) | run 13, [runs/fpr_slice_run13_read_cycle_path.txt](runs/fpr_slice_run13_read_cycle_path.txt) |
| slice utilization 51% to 52% (routed) | 52.00% | run 13, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 14,299.6 um2 and 80,521.6 um2 | run 13, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 13, `scripts/utilization` |
| SLVT at most 32% of cells | 5.86% over the block, 7.76% slice, 2.53% top | `scripts/slvt_share` on run 13 |
| static IR drop within 3% (1% slice, 2% top) | slice 0.93%; top VDD 1.39%, VSS 1.75%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 13, sign-off |
| standard-cell idle power at most 15% of full load | slice 3.25% (0.241 / 7.418 mW), top with its slices 8.29% (4.566 / 55.085 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 13, `scripts/power_ratio` |
| clock levels balanced within 15 ps | slices' register means from the top's at SS +17.4, +0.6, +8.3, +12.6 ps, at FF +7.6, -1.0, +4.4, +7.2 ps (one over at SS); not met. Run 15's routed top past its ECO, a trial: SS +20.2, +2.5, -8.7, -2.5 ps, FF +9.0, +0.1, -4.9, -0.9 ps; not met | run 13, `scripts/clock_levels`; trial on run 15 |

Size: the block synthesizes to 133,206 cells (four slices of 22,082 and the top's 44,878), and sign-off counts
164,823 placed cells (four slices of 26,213 and the top's 59,971), with 40 macros, against the specification's
estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars' source buffers
and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"), and the placed
counts add the clock trees, scan, hold cells and repair.

Clock insertion delay of run 13 (`scripts/clock_levels`): the top's registers 637.0 ps at SS and 380.3 ps at FF, a
slice's registers 331.6 to 331.7 ps at SS and 196.7 to 196.9 ps at FF from its clock pin.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), RTL
freeze at 3c0c506, and the outline derived again from the routed area (doc/plan.rst, "Outline after the first full
pass"). In run 13 the slice passes every check of a whole sign-off run except the mutant score, with its utilization
in the window. The top meets setup and hold in both modes at every corner, with no pin over the slew, capacitance or
fanout limits, routes with no router marker, its DRC, LVS and routing checks are clean, its static IR drop is within
2% on both rails, and its clock slew is within 60 ps. Flat timing across both levels passes in both modes at SS and
FF. Scan shift through 24 and 4 chains, the four-state run, SLVT share, channels, utilization and the table read
cycle pass. The hand-off views were written from run 13 and read back.

Open, each listed in `signoff/pending` with its figure:
- Top clocks (not in the pending list since bc50226): run 13 read port skew 85.7 ps against 58.8 ps at SS (6 of 1,275
  port registers, all scan chain ends that the tree stage's reorder made after its port-register balancing) and
  60.8 ps at TT. The tree stage now balances after the reorder (e463715). In the whole sign-off run on run 15's
  trial copy the clocks check passes: port skew 55.4 / 40.5 / 31.9 ps at SS / TT / FF, clock slew 38.8 ps. That copy
  is no release database, so the item closes only with a run that finishes.
- Clock levels: `u_slice0`'s registers 17.4 ps after the top's at SS in run 13, and 20.2 ps after in run 15's trial
  copy, against 15 ps (the other slices +2.5, -8.7 and -2.5 ps; FF passes, +9.0 to -4.9 ps). With the slices aimed
  14 ps ahead (d74c9e4), run 14's trial passed (-12.1 to -3.8 ps), but run 15's tree put the four slices' pins 11.8 ps
  apart (317.4, 316.9, 305.6, 306.8 ps in its estimate) although they aim at one target, and routing moved
  `u_slice0`'s by +5.5 ps. The balancing adds whole delay buffers, which would explain the spread; not traced.
- The top's ECO stage (not in the pending list, since it is no sign-off check): an ECO that changes a cell at the
  top needs a detailed route that does not finish in a session. `scripts/route_reload_probe.tcl` shows why: read
  back into a new session, run 14's routed top, unchanged, carries 833 router markers (the route stage ended with
  0), its first routing pass repeats the ECO's figures and its DRT-1231 stop on the same scan-enable pin, and the
  router's first three passes on a routed database route only unwired nets, so those markers wait for the fourth
  pass. Two remedies (`-no_pin_access`, a shifted first-pass grid) failed; routing the ECO in the route stage's own
  session is untested. In run 15 the ECO had nothing real to repair (hold +6.1 ps, setup +20.0 ps after
  extraction): it repaired a clock-gate enable at +28.5 ps against the scan-hop pass's 30 ps margin. With 40d3bb6 the
  ECO drops that margin and its repair adds no cell on run 15's routed top.
- The scan-hop hold pass (d176862) compared full pin names, which the timer escapes and the database does not, and
  held 14 of the top's 11,840 scan inputs to 30 ps; run 14's trial figure of 24 buffers came from it. Fixed in
  7b79b95, the pass adds 5,020 buffers in the top's tree stage on run 15's placement (no overflow and setup +31.2 ps
  at global route in a trial); not routed. Run 14's two scan hops at -3.6 ps were in the part that the old pass left out.
- Slice mutants: 24 of 30 caught against 26, after three attempts at better tests; five survivors change no port in
  any reachable state and the sixth only moves cycles whose order the specification leaves free. The top's
  `levels` check stays open on it.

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
| scripts/ | the project's own checks and the layout picture |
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
clean clone of 3dfda8e with an empty HOME it took 10 minutes 15 s (16 passed), beside one 4-thread routing probe.

Other targets: `make slice-final` and `make top-final` (to GDS), `make slice-views` and `make top-views`,
`make pictures` (the layout pictures, with `SLICE_RUN` and `TOP_RUN` naming the runs in their legends),
`make congestion-picture` (a level's congestion map from its global route's report),
`make congestion-map` (the same from the guides in a level's `5_grt.odb`, which needs no overflow),
`make signoff` (both levels to GDS, a whole sign-off run of each, then `make own-checks`: scan shift at both levels,
SLVT share, the four-state check, flat timing, clock levels, utilization, the idle-to-full power ratio and the latency
on both final netlists, each filing its miss in `signoff/pending`), `make latency-netlist` and its self-test
`make latency-netlist-selftest`, and `make model`. `make read-cycle-path` writes the routed slice's worst table
read-cycle path. Build outputs go to `build/`.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF at each corner, SDC by mode, the
floorplan DEF with a pin table, and the power view) are written into `build/handoff` from the routed databases as
they stand, which the target never rebuilds, and from both levels' sign-off reports:

    make handoff HANDOFF_RUN="top run 13, slice run 13"
    make handoff-check

From top run 13 and slice run 13 the views took 29 minutes, 20 of them in the bench activity for the power
models, and the read-back passed on all 24 views (clk_core insertion 622.7 ps at SS, 373.4 ps at FF). The
integration notes (doc/integration.rst) quote this hand-off.

## Release

Release 1.0 is run 13, built from commit 0b49c44. **It is not signed off**: the items under "Open" above stay open,
and the `--release` runs fail on them.

`make signoff` began in a clean clone of 6721cf5 at 19:04 (UTC) and ended at 22:43, after 3 hours 39 minutes, with
8 threads for routing and 4 elsewhere. It built the slice to its views in 58 minutes and the top to its GDS in
another 1 hour 45 minutes (route stage 1 hour 24 minutes). The sign-off runs took about 7 minutes for the slice and
20 for the top, and `make -k own-checks` 32 minutes, beside the hand-off. The checkout moved once while it ran, to
0b49c44 at 19:50, during the slice's ECO stage. That commit changes only the top's slew margin in
`flow/fpr_top/setup.tcl`, so every top stage ran on it and the slice's stamps are those that 0b49c44 computes. When
the top's final report showed no pin over the slew limit, the `fpr_top:electrical` row was removed from the pending
list before the top's sign-off run, and the same removal is committed. The target ended with exit status 2, on the clock-level check
alone.

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| fpr_slice | SIGNOFF OPEN, 27 passed, mutants open | SIGNOFF FAIL, 27 passed, mutants failed (20 minutes at `-j 3`, beside the top's build) |
| fpr_top | SIGNOFF OPEN, 27 passed, clocks and levels open | SIGNOFF FAIL, 27 passed, clocks and levels failed (70 minutes at `-j 3`, beside the sign-off run, the own checks and the hand-off) |

Commits after the release: e463715 moves the tree stage's port-register balancing behind the scan reorder, d74c9e4
aims the slices' clock pins 14 ps ahead of the top's register mean, and d176862 adds a scan-hop hold pass at the
top. Run 14 ran `make signoff` on the first two, and run 15 on all three (at bc50226), each from a clean clone, and
neither finished (see "Open" above, [runs/run14.rst](runs/run14.rst) and [runs/run15.rst](runs/run15.rst)). After
run 15, 7b79b95 and 40d3bb6 fix the scan-hop pass and keep its margin out of the ECO. `flow/lib/util.tcl` is an
input of both levels' stages from the floorplan on, so `make signoff` at the current commit rebuilds both levels from
the floorplan. The figures in this README are run 13's.

Own checks: scan shift, the four-state run, SLVT share, flat timing, utilization, the power ratio and the latency on
both final netlists pass, and the clock levels fail (`u_slice0` +17.4 ps at SS). In the clone, where no locked limits
lie beside the checkout, sign-off's `lock` check was not applicable. `signoff lock` in the working checkout passed.
