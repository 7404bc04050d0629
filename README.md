# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run12_final.png" alt="Routed top of run 12: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 12 (272.11 x 295.92 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 12 is in
[runs/fpr_slice_run12_final.png](runs/fpr_slice_run12_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** Run 12 rebuilt both levels from a clean checkout. The slice's sign-off run is
SIGNOFF OPEN on its mutant score alone. The top's is SIGNOFF FAIL with 24 checks passed: setup and hold now pass,
its two failed checks failed on bookkeeping only (a pending row to remove and figures to record), and slew at 14
pins, port skew at SS and the slice's mutant score stay open. The project's own flat-timing and clock-level checks
fail by small margins. Every open item is listed below with its figure.

## Targets and results

Figures come from run 12, recorded in [runs/run12.rst](runs/run12.rst) and listed with every other run in
[runs/runs.rst](runs/runs.rst). The RTL is frozen at 3c0c506. Run 12 is `make signoff` from a clean checkout: both
levels were built from nothing at cff441e, and the top's ECO stage, sign-off run and own checks ran again at 241651b
on the databases that build had routed (see "Release" below). Figures that rest on the typical-only macro views are
estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.417 Gfps | sign-off bench run `workload` (RTL), run 12 |
| header to PSID at most 10 cycles | 10 cycles on the RTL, on the slice's final netlist, on the top's final netlist with the slices as RTL, and on the top's final netlist with the slice's final netlist in every slice | sign-off bench run `latency` and its gate-level runs, `make latency-netlist`, run 12 |
| clk_core 1.176 ns at SS with OCV, slice | setup +44.6 ps at SS, hold +9.7 ps at FF, both modes, every corner | run 12, sign-off |
| clk_core 1.176 ns at SS with OCV, top | setup +2.2 ps at SS, hold +7.6 ps at FF, both modes, every corner | run 12, sign-off |
| flat timing across the levels | setup -7.9 ps at SS on 2 input paths into `g_ingress[3]` (+16.0 ps at the slices' ports); hold passes (+5.5 ps at FF); not met | run 12, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +407.5 ps at SS into `compare_key_match` (estimate) | run 11, [runs/fpr_slice_run11_read_cycle_path.txt](runs/fpr_slice_run11_read_cycle_path.txt); not repeated on run 12 |
| slice utilization 51% to 52% (routed) | 52.00% | run 12, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 14,299.6 um2 and 80,521.6 um2 | run 12, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 12, `scripts/utilization` |
| SLVT at most 32% of cells | 5.66% over the block, 7.76% slice, 1.89% top | `scripts/slvt_share` on run 12 |
| static IR drop within 3% (1% slice, 2% top) | slice 0.93%; top VDD 1.33%, VSS 1.59%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 12, sign-off |
| standard-cell idle power at most 15% of full load | slice 3.25% (0.241 / 7.418 mW), top with its slices 8.27% (4.532 / 54.780 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 12, `scripts/power_ratio` |
| clock levels balanced within 15 ps | slices' register means from the top's at SS +16.9, +11.2, +23.9, +19.4 ps, at FF -1.3, -4.5, +3.9, +1.4 ps (three over at SS); not met | run 12, `scripts/clock_levels` |

Size: the block synthesizes to 133,206 cells (four slices of 22,082 and the top's 44,878), and sign-off counts
163,364 placed cells (four slices of 26,213 and the top's 58,512), with 40 macros, against the specification's
estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars' source buffers
and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"), and the placed
counts add the clock trees, scan, hold cells and repair.

Clock insertion delay of run 12 (`scripts/clock_levels`): the top's registers 617.1 ps at SS and 370.9 ps at FF, a
slice's registers 343.8 ps at SS and 201.0 ps at FF from its clock pin.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), RTL
freeze at 3c0c506, and the outline derived again from the routed area (doc/plan.rst, "Outline after the first full
pass"). In run 12 the slice passes every check of a whole sign-off run except the mutant score, with its utilization
in the window. The top meets setup and hold in both modes at every corner, routes with no router marker, its DRC,
LVS and routing checks are clean, its static IR drop is within 2% on both rails, and its clock slew is within 60 ps.
Scan shift through 24 and 4 chains, the four-state run, SLVT share, channels and utilization pass.

Open, each listed in `signoff/pending` with its figure:
- Top electrical: 14 pins over the slew limit at SS (worst 0.344 ns against 0.32 ns), 4 at TT and FF.
- Top clocks: port skew 77.9 ps against 58.8 ps at SS (5 of 1,275 port registers, the latest `g_ingress[0]`
  `out_request[97]` at 655.7 ps against a mean of 577.8 ps); TT and FF pass.
- Clock levels: the slices' registers 11 to 24 ps late at SS (FF passes). The tree balances the slices on the
  registers' insertion that their views write (327.1 ps at SS), which the slice's own session measures from an ideal
  edge at its clock pin. In the top the pin is driven by the last BUFx2 of a delay chain (an 84 ps edge in run 11's
  timing), and the registers' insertion reads 343.8 ps, so the slices stand about 17 ps later than the tree aimed.
- Flat timing: setup -7.9 ps at SS on two input paths into `g_ingress[3]`, which the top's own sign-off passes at
  +2.2 ps. Flat timing counts the budgets from the whole block's mean arrival, which the late slices move later.
- Slice mutants: 24 of 30 caught against 26, after three attempts at better tests; five survivors change no port in
  any reachable state and the sixth only moves cycles whose order the specification leaves free. The top's
  `levels` check stays open on it.
- Run 12 is not a single clean `make signoff`: its top ECO stage was changed twice while it ran. No release has
  been made, since nothing may be open for one.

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
clean clone with an empty HOME it took 12 minutes, with a routing run beside it.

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

    make handoff HANDOFF_RUN="top run 12, slice run 12"
    make handoff-check

From top run 12 and slice run 12 the views took 30 minutes, 20 of them in the bench activity for the power
models, and the read-back passed on all 24 views (clk_core insertion 603.1 ps at SS, 364.1 ps at FF). The
integration notes (doc/integration.rst) quote this hand-off.

## Release

No release has been made. Run 12 is the rebuild that a release needs, and the table above quotes it, but it is not
a single clean run and items stay open. `make signoff` began in a clean clone at 40e6a48 at 13:30 (UTC) and built
the slice to its views in 58 minutes and the top to its routed database in another 1 hour 45 minutes (route stage 1
hour 31 minutes), 8 threads for routing and 4 elsewhere. While it ran, the checkout moved to cff441e (during the
slice's route, a change to `flow/fpr_top/` only) and to 627d9b7 (scripts only). The top's ECO stage then began a
detailed route over the whole block for six Vt swaps and was stopped after 9 minutes, 2 hours 53 minutes into the
run. The stage was changed (f775686, 241651b) and run twice more on the routed databases with `make -o`, and the
steps of `make signoff` after its builds followed: the top's sign-off run (16 minutes) and `make -k own-checks`
(32 minutes, beside the hand-off and the top's `--release` run). The slice's sign-off run (6 minutes) ran after the first of those ECO passes, which leaves the
slice untouched.

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| fpr_slice | SIGNOFF OPEN, 27 passed, mutants open | SIGNOFF FAIL, 27 passed, mutants failed (23 minutes at `-j 3`) |
| fpr_top | SIGNOFF FAIL, 24 passed; slack and record fail on bookkeeping; electrical, clocks and levels open | SIGNOFF FAIL, 25 passed; failed: slack (the stale pending row, read before it was removed), clocks, electrical, levels (70 minutes at `-j 3`, beside the own checks and the hand-off) |
