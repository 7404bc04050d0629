# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

![Routed top: four slices around the spine, rule tables at its west end](runs/fpr_top_final.png)

The picture is the routed top of run 7 in [runs/runs.rst](runs/runs.rst), with the slices drawn as their abstracts
and the spine covered by its cells and fill. The routed slice of run 5 is in
[runs/fpr_slice_final.png](runs/fpr_slice_final.png).

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). The RTL is frozen at 3c0c506. Run 5 (slice) and
run 7 (top) were built by the flow as committed at 7ec87f6; run 7's detailed routing stopped at its bound of 20 passes
with 350 router markers. The flow has changed since (views with wire parasitics, the top's clock balancing, repair at
the top's global route), and the top has not been rebuilt on it. Figures that rest on the typical-only macro views are estimates.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.417 Gfps | sign-off bench run `workload`, slice configuration |
| header to PSID at most 10 cycles | 10 cycles | sign-off bench run `latency` |
| clk_core 1.176 ns at SS with OCV, slice | setup +29.2 ps at SS, hold +2.6 ps at FF, both modes | run 5, whole sign-off run |
| clk_core 1.176 ns at SS with OCV, top | setup -77.9 ps at SS (349 endpoints), hold -4.9 ps, against slice views that lacked wire parasitics (optimistic); flat across the levels setup -207.4 ps, hold -64.9 ps; not met | run 7, whole sign-off run and `scripts/flat_timing` |
| table read cycle without an added cycle | met, no added stage | run 5 |
| slice utilization 52% | 52.1% at the floorplan (the outline); 55.1% routed; not met | run 5, `scripts/utilization` |
| channels between slices at most 12 um | 11.916 um | run 7, `scripts/utilization` |
| SLVT at most 32% of cells | 5.77% over the block, 7.86% slice, 1.87% top | `scripts/slvt_share` on runs 5 and 7 |
| static IR drop within 3% (1% slice, 2% top) | slice 0.82%; top VDD 6.72%, VSS 10.12%, not met (estimates, typical-only macro views) | runs 5 and 7, sign-off |
| standard-cell idle power at most 15% of full load | slice 3.40% (0.249 mW idle, 7.320 mW full); top 8.25% (4.576 mW idle, 55.470 mW full) | `scripts/power_ratio` on runs 5 and 7 |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs), coverage (100% of lines and branches, in CI),
RTL freeze at 3c0c506 with the outline derived in the plan, and the slice: run 5 passes a whole sign-off run on its
routed GDS in both modes at every corner except the mutant score (SIGNOFF OPEN), with the scan-shift simulation
through its four chains and the idle-to-full power ratio passing on the same netlist. The top (run 7) has a final
database and GDS, a whole sign-off run in both modes, and every own check run on it: scan shift through its 24
chains, the SLVT share, the four-state run, the channels and the idle-to-full ratio (8.25%) pass.

Open, each listed in `signoff/pending` or in the sign-off run's report (runs/top_final.rst gives causes and fixes):
- The top's layout: 350 router markers in the spine's south-west corner, where the ingress logic between the west
  edge's pins and the rule tables was placed at up to 82% (routing, DRC and LVS fail there, 38 shorts); IR drop 6.72% (VDD) and 10.12% (VSS) against 2%; 421 scan-input
  pins over the slew limit, because nothing repairs the chains' wires after they are reordered, and 17 output
  registers over the capacitance limit; port skew 64.9 ps against 58.8 ps and clock slew at 16 pins.
- The top's timing: setup -77.9 ps at SS on the slice views, and flat across the levels -207.4 ps setup and
  -64.9 ps hold, because the slices' registers are clocked about 130 ps after the top's mean. The slice's views
  had been written without wire parasitics, so both their arcs and the insertion delay that the top's tree
  balanced against were short. The views step is fixed and now also writes the registers' measured insertion
  delay; the top has not been routed on the corrected views yet: run 8 brought the levels' offset from 133 ps late to
  46 ps early after the tree, but its global route did not converge and was stopped (runs/top_final.rst).
- Mutants: the slice catches 24 of 30 against 26 (the top 27); five survivors leave the ports unchanged in every
  run and seed tried, and the sixth changes only cycles whose order the specification leaves free.
- Slice utilization: 55.1% routed against 52%.
- The ECO stage repairs hold and setup on the routed database and routes the changed nets again. It has run on the
  routed slice (clean, 76 minutes on four threads) and at the top only up to its detailed route (runs/eco_trial.rst).
  The top now repairs hold without the kit's delay cells, and has not been built so.
- The SDC limits no clock-path slew, so that own check is not needed; sign-off's clocks check passed at the slice
  (worst clock slew 36.3 ps) and fails at the top as above.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| sim/ | behavioural macro models written against the LEF pins, and the clock-gate model for Icarus |
| tb/ | the testbench, its reference model and the four-state check's bench |
| model/ | the Murphi protocol models (`make model`) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | the Tcl flow: a small library, one stage script each, and setup, floorplan, clock and ECO files per block |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the layout picture |
| doc/ | specification, interface, protocol models, design review, integration notes |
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
clock-level and utilization checks, and `signoff run --early` on the placed slice and the synthesized top. On a
clean clone with an empty HOME it took 12 minutes, with a routing run beside it.

Other targets: `make slice-final` and `make top-final` (to GDS), `make slice-views` and `make top-views`,
`make signoff` (both levels to GDS, a whole sign-off run of each, then `make own-checks`: scan shift at both levels,
SLVT share, the four-state check, flat timing, clock levels, utilization and the idle-to-full power ratio, each filing
its miss in `signoff/pending`), and `make model`. Build outputs go to `build/`. `make signoff` from a clean checkout
has not been timed end to end; its stages were timed one by one (8 threads for routing, 4 elsewhere): the slice
takes about 40 minutes to its views (run 5: 33 minutes of detailed routing), the top 2 hours 50 minutes to GDS
(run 7: 2 hours 37 minutes in the route stage), the slice's sign-off run 14 minutes at `-j 6` and the top's 41 minutes at `-j 8`, most of it DRC, and the own
checks about 25 minutes, most of it the power ratio's simulation builds.
