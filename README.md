# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

<img src="runs/fpr_top_run11_final.png" alt="Routed top of run 11: four slices around the spine, rule tables at its west end" width="450">

The picture is the routed top of run 11 (272.11 x 295.92 um), with the slices drawn as their abstracts. The colour in
the spine and the channels is the standard-cell area per 2.7 um bin, the hatch darkens where the top's signal wiring
is denser, and the M8 and M9 straps lie over both. The routed slice of run 11 is in
[runs/fpr_slice_run11_final.png](runs/fpr_slice_run11_final.png), and the global route's congestion maps of runs 10
and 9 are in [runs/fpr_top_run10_congestion.png](runs/fpr_top_run10_congestion.png) and
[runs/fpr_slice_run9_congestion.png](runs/fpr_slice_run9_congestion.png).

**The design is not signed off.** The slice's last whole sign-off run is SIGNOFF OPEN on its mutant score alone, and
the top's is SIGNOFF FAIL with small timing, electrical and clock misses open, listed below with their figures. Its two
failed checks failed on bookkeeping only (run 10's IR row, and the recorded wire length), and a partial run with the
row removed and the figure recorded passed them.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst) and recorded in [runs/run11.rst](runs/run11.rst).
The RTL is frozen at 3c0c506. Slice run 11 was built by `make slice-views slice-final` at commit f72a630. Top run 11
was placed and routed by `make top-final` (placement and tree at b0d5be1, routing at 5a504f9) on slice run 11's
views; its ECO stage was stopped in its second routing round, so its final database and GDS were written by
`flow/stages/final.tcl` and `flow/stages/gds.py` from the routed database, outside make, in a clone at 7a6be95.
`make signoff` has not yet been run from a clean checkout, so these runs are not a release. Figures that rest on the
typical-only macro views are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.417 Gfps | sign-off bench run `workload` (RTL), run 11 |
| header to PSID at most 10 cycles | 10 cycles on the RTL, on the slice's final netlist, on the top's final netlist with the slices as RTL, and on the top's final netlist with the slice's final netlist in every slice | sign-off bench run `latency` and its gate-level runs (run 11), `make latency-netlist` (top run 11 with slice run 11) |
| clk_core 1.176 ns at SS with OCV, slice | setup +45.1 ps at SS, hold +8.8 ps, both modes, every corner | run 11, whole sign-off run |
| clk_core 1.176 ns at SS with OCV, top | setup -6.8 ps at SS (6 endpoints, from `u_slice2` into `g_egress[0]`); hold -0.4 ps at FF (1 endpoint); not met | run 11, whole sign-off run |
| flat timing across the levels | setup -6.2 ps (6 endpoints, -4.5 ps at the slices' ports); hold -22.2 ps at SS from input ports (4 endpoints) and -0.7 ps at FF (5 endpoints, at the slices' ports); not met | run 11, `scripts/flat_timing` |
| table read cycle without an added cycle | met: +407.5 ps at SS into `compare_key_match` (estimate) | run 11, [runs/fpr_slice_run11_read_cycle_path.txt](runs/fpr_slice_run11_read_cycle_path.txt) |
| slice utilization 51% to 52% (routed) | 52.00% | run 11, `scripts/utilization` |
| outline goals: slice 13,400 to 14,400 um2, top 74,000 to 81,500 um2 | 14,299.6 um2 and 80,521.6 um2 | run 11, sign-off `goals` |
| channels between slices at most 12 um | 11.916 um | run 11, `scripts/utilization` |
| SLVT at most 32% of cells | 5.78% over the block, 7.76% slice, 2.11% top | `scripts/slvt_share` on run 11 |
| static IR drop within 3% (1% slice, 2% top) | slice 0.93%; top VDD 1.38%, VSS 1.94%, with each bump modelled as its 30 um pad and the slice's pins in 10 um pieces (estimates) | run 11, sign-off |
| standard-cell idle power at most 15% of full load | slice 3.25% (0.241 / 7.411 mW), top with its slices 8.30% (4.551 / 54.845 mW); idle over one sweep window at the minimum rate (65,535 cycles), full load over the 10,000-cycle workload window, at TT with extracted parasitics | run 11 (top at its routed database), analysed again with six-digit power reports, `scripts/power_ratio` |
| clock levels balanced within 15 ps | slices' register means from the top's at SS -10.9, -9.9, -7.5, -14.1 ps, at FF -18.0, -17.5, -14.7, -19.2 ps (three over); not met | run 11, `scripts/clock_levels` |

Size: the block synthesizes to 133,206 cells (four slices of 22,082 and the top's 44,878) and routes to 159,337
standard cells without taps and fill (four of 26,132 and the top's 54,809), with 40 macros, against the
specification's estimate of about 105,000 cells and 40 macros. The top's own logic is the difference: the crossbars'
source buffers and the queue depths that the throughput needs put 11,840 flops in it (doc/plan.rst, "Top size"),
and the routed counts add the clock trees, scan, hold cells and repair.

Clock insertion delay at SS: the top's registers 638.1 ps, a slice's registers 343.7 ps from its clock pin (run 10,
`scripts/clock_levels`).

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI), RTL
freeze at 3c0c506, and the outline derived again from the routed area (doc/plan.rst, "Outline after the first full
pass"). The slice (run 11, with the ECO stage) passes every check of a whole sign-off run on its routed GDS except the
mutant score, with its utilization in the window. The top (run 11) routes with no router marker, DRC and LVS are
clean, its static IR drop is within 2% on both rails, its clock slew is within 60 ps, and its scan shift through 24
chains, four-state run, SLVT share, channels and the latency with both final netlists pass.

Open, each listed in `signoff/pending` with its figure:
- Top timing: setup -6.8 ps at 6 endpoints (from `u_slice2` into `g_egress[0]`), hold -0.4 ps at one endpoint at
  FF. The ECO stage had repaired both in its own timer (+8.4 ps and +5.1 ps) when its detailed route stopped on a
  pin without access (DRT-1231) and then made slow progress, so the sign-off ran on the routed database without it.
- Top electrical: 94 pins over the slew limit at SS, most of them the 73 loads of one net (`net1841`, 0.434 ns
  against 0.32 ns), and the two reset inputs without a buffer, which the input buffering left out with the clocks.
- Top clocks: port skew 114 ps against 58.8 ps at SS (35 of 1,273 port registers, the earliest in `u_return_xbar`);
  clock levels: the slices' registers 14.7 to 19.2 ps early at FF against 15 ps.
- Flat timing: the same setup paths, and hold at SS from input ports (-22.2 ps) that sign-off's own budgets pass.
- Slice mutants: 24 of 30 caught against 26, after three attempts at better tests; five survivors change no port in
  any reachable state and the sixth only moves cycles whose order the specification leaves free. The top's
  `levels` check stays open on it.
- `make signoff` from a clean checkout has not been run and timed, and no release has been made.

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
read-cycle path. Build outputs go to `build/`. `make signoff` from a clean checkout has not been timed end to end.
Its stages were timed one by one in run 11 (8 threads for routing, 4 elsewhere): the slice takes about 55 minutes to
its views (27 minutes in the route stage, 17 in the ECO stage), the top about 2 hours to its routed
database (1 hour 46 minutes in the route stage), and its ECO stage did not finish (stopped after 45 minutes). The
slice's sign-off run takes about 14 minutes and the top's about 35 minutes at `-j 6`, and the own checks about 30
minutes, most of it the power ratio's and the latency check's simulation builds.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF at each corner, SDC by mode, the
floorplan DEF with a pin table, and the power view) are written into `build/handoff` from the routed databases as
they stand, which the target never rebuilds, and from both levels' sign-off reports:

    make handoff HANDOFF_RUN="top run 7, slice run 5"
    make handoff-check

On run 7 and run 5 the views took 31 minutes, 21 of them in the bench activity for the power models, and the
read-back 2 minutes. From top run 11 (its routed database, in the same clone as its sign-off) and slice run 11 they
took 32 minutes, and the read-back passed on all 24 views (clk_core insertion 647.3 ps at SS, 389.7 ps at FF).
doc/integration.rst still quotes runs 7 and 5 where it gives their figures.
