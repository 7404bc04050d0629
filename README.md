# Glomma-FPR: fragment port-recovery block

The fragment port-recovery block of a MAP border relay learns each IPv4 datagram's PSID from its first fragment and
applies it to the non-first fragments, which carry no ports. It serves four 400GbE header pipes at 850 MHz on ASAP7:
per-pipe ingress with a CRC-16 hash and a rule-table read, a 4x4 steering crossbar, four identical hardened slices
(each a 2-way, 512-entry fragment table rebanked onto eight 128x64 two-port macros, a 256-entry park store and a
sweeper), a 4x4 return crossbar and a register port on its own 100 MHz clock.

![Top level after placement: four slices around the spine, rule tables at its west end](runs/fpr_top_place.png)

The picture is run 3 of [runs/runs.rst](runs/runs.rst) after placement, with the slices drawn as their abstracts.

## Targets and results

Figures come from the runs named, on the RTL of the commit each names (3c0c506 is the current RTL); nothing is signed off.

| target (the specification's) | result | from |
|---|---|---|
| throughput at least 2.38 G fragments/s | 2.409 to 2.447 Gfps | bench run `workload`, RTL of 3c0c506 |
| header to PSID at most 10 cycles | 10 cycles | bench run `latency`, RTL |
| clk_core 1.176 ns at SS with OCV, slice | +114.1 ps placed, +15.1 ps after the tree | run 4 (RTL 3c0c506) |
| same, slice after routing, at sign-off | setup +42 ps at SS; hold -0.35 ps at FF | run 2 (RTL ecf1bd2, trial; `signoff --only timing,layout,decks`) |
| clk_core 1.176 ns at SS with OCV, top | +74.4 ps placed, against placed slice views (estimate) | run 3 |
| table read cycle without an added cycle | met at placement and after routing, no added stage | runs 2 and 4 |
| slice utilization 52% | 51.7% placed, 55.3% after the tree | run 4 |
| channels between slices at most 12 um | 11.9 um | run 3 |
| SLVT at most 32% of cells | 5.9% over the block, 7.5% slice, 2.2% top (placed, estimate) | `scripts/slvt_share` on runs 3 and 4 |
| static IR drop within 3% (1% slice, 2% top) | slice 1.76% VDD, 1.84% VSS (estimate, typical-only macro views) | run 2 (trial) |
| idle power at most 15% of full load | not run | |
| hold at FF, uncertainty 8 ps | current slice -56.6 ps on the flow's extraction (run 4); trial slice -0.35 ps at sign-off (run 2); top not run | runs 4 and 2 |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the design review table, both Murphi
models, the RTL and its self-checking testbench (twelve runs passing), `PUQ_DEPTH` (5) and the crossbar depths set
from the workload, both levels synthesized and placed at 850 MHz within 5% of the period, the scan-shift simulation
through every chain of both levels, the four-state check, the SLVT share on the placed designs, and CI. The slice has
been routed once as a trial on the previous RTL: the router reported no violations, but sign-off found 12,194 markers,
because the final database was written after extraction had dropped the router's patches.

Open, each listed in `signoff/pending` where it is a sign-off item:
- Mutants: the slice catches 24 of 30 against 26 (the top 27); its six survivors change no port in any reachable cycle.
- The routed slice on the current RTL, its views, and the top's clock tree, routing and GDS.
- The trial slice's sign-off misses (routing and DRC markers from lost router patches, the unbuffered scan enable,
  IR drop at the macro row, 0.35 ps of hold), each in `signoff/pending`; the first two are fixed in the flow and not
  yet rerun.
- A whole sign-off run of each level, and the project's own scripts for flat timing, skew and insertion delay across
  the levels, utilization and channels on the routed design, idle-to-full power and clock-path slew.
- The outline is not frozen; RTL freeze has not been declared.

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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the four-state check and its failing copy,
the slice flow through placement with the floorplan and scan checks, and `signoff run --early` on the placed slice
and the synthesized top. It took 9 minutes on the 15-core machine, with other runs beside it.

Other targets: `make slice-place`, `make slice-final`, `make top-place`, `make signoff` (every level to GDS and a
whole sign-off run; hours), `make model`. Build outputs go to `build/`.
