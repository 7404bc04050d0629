Header-to-PSID latency with both final netlists
===============================================

The specification bounds the time from header to PSID result at 10 cycles. The sign-off bench's ``latency`` run had
measured it on the RTL, on the slice's final netlist and on the top's final netlist with the slices as RTL, because
the top's gate-level runs of sign-off simulate a hardened block as its RTL. The top's final netlist had not yet been
run with the slice's final netlist in every slice instance.

``scripts/latency_netlist`` builds the bench in Verilator on ``build/fpr_top/6_final.v`` with
``build/fpr_slice/6_final.v`` as ``fpr_slice``. It uses the kit's cell models from Liberty (all three flavours at
TT, without delay), as ``scripts/scan_shift`` does, and the macro and clock-gate models in ``sim/``. No RTL file is
compiled. It runs the bench's ``latency`` plusargs from design.json from a random start (seed 7) and from all ones,
and passes only when both runs end in BENCH PASS with a latency figure within 10 cycles.

Result
------

Top run 10 was run with slice run 9, with the netlists copied from those runs into the build folder::

   make latency-netlist LATENCY_RUN="top run 10 with slice run 9"

Lines from its output::

   netlists: build/fpr_top/6_final.v with 4 instances of fpr_slice from build/fpr_slice/6_final.v
   build: 354 s
   runs: +test=latency +period_ns=1.176, 6 s for both
   start random: BENCH PASS, 2070 results measured, psid_latency_cycles 10, worst late result none, exit 0
   start ones: BENCH PASS, 2070 results measured, psid_latency_cycles 10, worst late result none, exit 0
   header to PSID 10 cycles, bound 10 cycles
   LATENCY NETLIST PASS

.. list-table::
   :header-rows: 1

   * - design simulated
     - header to PSID (cycles)
     - source
   * - RTL
     - 10
     - sign-off bench run ``latency``
   * - slice run 9, final netlist, in the RTL top
     - 10
     - sign-off gate-level run of the slice
   * - top run 10, final netlist, slices as RTL
     - 10
     - sign-off gate-level run of the top
   * - top run 10 with slice run 9, both final netlists
     - 10
     - ``make latency-netlist`` (this record)

The first three rows are the figures that the README gives for the sign-off runs of runs 9 and 10. They were not
run again here.

The whole target took about 6 minutes on 4 threads, almost all of it the Verilator build. A later run reuses the
build while the netlists, models and bench are unchanged, and then takes a few seconds. A failing run files the row
``latency_netlist`` in ``signoff/pending``, and a passing one removes it. ``make signoff`` runs the target among the
project's own checks.

Self-test
---------

``make latency-netlist-selftest`` renames the slice netlist's module and puts ``tests/cases/latency_slice_extra_stage.v``
in its place, which adds one register stage behind the result bus with its handshake kept. Every result then leaves a
cycle late, and the bench stops after its error limit::

   BENCH FAIL cycle 1017: fragment 00000001 took 11 cycles from ingress to egress
   header to PSID 11 cycles, bound 10 cycles
   LATENCY NETLIST FAIL
   LATENCY NETLIST SELFTEST PASS: the extra stage was rejected at 11 cycles and its row filed

The self-test's own build took 385 s. A missing top netlist was also tried, and failed with its pending row filed.

Not checked
-----------

- The simulation has no delays, so the figure counts clock cycles only. Timing of the same netlists is judged by
  sign-off and by ``scripts/flat_timing``.
- Only the ``latency`` run was made on this pair of netlists. The bench's other runs and further random starts were
  not run on it.
- The macro models are behavioural, and the cell models are those of the TT Liberty files.
