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

Run 14, a second `make signoff` from a clean checkout with the fixes for port skew and clock levels, did not finish:
it was stopped in the top's ECO stage, whose incremental route of two hold buffers did not converge. On a trial copy of its
routed top before the ECO, port skew (49.5 ps at SS) and the clock levels (-12.1 to -3.8 ps at SS) pass, and hold
misses by 3.6 ps at two scan inputs ([runs/run14.rst](runs/run14.rst)). The figures below stay run 13's.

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
| clock levels balanced within 15 ps | slices' register means from the top's at SS +17.4, +0.6, +8.3, +12.6 ps, at FF +7.6, -1.0, +4.4, +7.2 ps (one over at SS); not met. Run 14's routed top before its ECO, a trial: SS -5.2, -7.8, -3.8, -12.1 ps, FF -5.4, -7.4, -3.4, -7.5 ps | run 13, `scripts/clock_levels`; trial on run 14 |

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
- Top clocks: port skew 85.7 ps against 58.8 ps at SS (6 of 1,275 port registers, the earliest `csr_req[3]` at
  511.1 ps against a mean of 596.7 ps) and 60.8 ps at TT (2 over); FF passes. The six are the ends of scan chains, the
  first flop behind a `scan_in` pin or the last one ahead of a `scan_out` pin, which sign-off counts as port
  registers in the functional mode. The tree stage balanced its port registers before it reordered the chains, so it
  never saw these six, which the reorder made chain ends, and left them 85 to 92 ps early. The tree stage now balances
  after the reorder (e463715, after the release). Run 14's routed top, before its unfinished ECO, read 49.5 ps at SS,
  36.5 at TT and 28.4 at FF in a `--only clocks,slack` run on a trial copy; no whole sign-off run has judged it.
- Clock levels: `u_slice0`'s registers 17.4 ps after the top's at SS, against 15 ps (the other slices +0.6 to
  +12.6 ps; FF passes). Driving the slices' clock pins with a BUFx12 took the slices' insertion in the top from
  343.8 ps to 331.6 ps at SS (327.1 ps in the view). The rest is routing: the slices' pins moved by -10.9 to +5.3 ps
  from the tree's estimate to the routed top, and the top's registers by -11.4 ps. The slices are now aimed 14 ps
  ahead of the top's register mean, not 5 (d74c9e4). Run 14's routed top before its ECO passes (-12.1 to -3.8 ps at
  SS, -7.5 to -3.4 ps at FF, trial copy), with flat timing's hold at the slices' ports down to +3.4 ps at FF.
- Top hold and the ECO stage (run 14, not in the pending list, since run 13's sign-off passed hold): two scan hops
  from `g_ingress[0]` into the steering crossbar read -3.6 ps at FF after detailed routing, with 15 ps held at global
  route. The ECO's two hold buffers need an incremental detailed route, which goes over the whole top, stopped
  twice on DRT-1231 at scan-enable pins of nets that it had not touched, and in its third round left 883 and 866
  markers after two passes of 22 minutes, when the run was stopped; its cause was not found. The hold repair now
  holds scan inputs to 30 ps at the top (d176862, 24 buffers on run 14's tree), so that the ECO should find nothing
  to repair; not routed.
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
clean clone of 68927f7 with an empty HOME it took 10 minutes 17 s, with nothing beside it.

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
aims the slices' clock pins 14 ps ahead of the top's register mean, and d176862 holds the top's scan inputs to a
30 ps hold margin. Run 14 ran `make signoff` on the first two from a clean clone and did not finish (see "Open"
above and [runs/run14.rst](runs/run14.rst)). `flow/lib/util.tcl` is an input of both levels' stages from the
floorplan on, so `make signoff` at the current commit rebuilds both levels from the floorplan. The figures in this
README are run 13's.

Own checks: scan shift, the four-state run, SLVT share, flat timing, utilization, the power ratio and the latency on
both final netlists pass, and the clock levels fail (`u_slice0` +17.4 ps at SS). In the clone, where no locked limits
lie beside the checkout, sign-off's `lock` check was not applicable. `signoff lock` in the working checkout passed.
