Idle-to-full power ratio at the top
===================================

``scripts/power_ratio`` simulates the final netlists in Verilator with the bench's idle and workload runs, dumps
SAIF over exactly the two windows, and reports standard-cell power in OpenSTA at TT with the extracted parasitics.
The slice read 3.40% on run 5. At the top it could not run until now.

Why the top did not build
-------------------------

Verilator 5.046 stopped with an internal error (``V3Localize.cpp:210: AstVarRef not under function``) at the aging
run's forked epoch watcher whenever the bench was built with trace code. Two ways round it failed first:

- ``-fno-localize`` moved the failure to a later internal fault.
- Turning trace code off for every bench file built, but then nothing below the bench's ``dut`` instance was
  traced, so only 67.9% of the pins were annotated and the ratio read 71.6%, which the script rejected as
  unannotated.

The script now leaves trace code off for the bench's own declarations except the line that instantiates the
design, and builds the bench with ``FPR_POWER_RUNS`` defined, which leaves out the aging run and its watcher (the
power runs use only the idle and workload runs). Every pin is then annotated. The slice's figure is unchanged
(3.40%).

Result on run 7
---------------

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - standard cells
     - of which clock
     - macros (left out)
   * - idle (no fragments, sweep at its minimum rate)
     - 65,535
     - 4.576 mW
     - 2.36 mW
     - 14.3 mW
   * - workload
     - 10,000
     - 55.470 mW
     - 15.0 mW
     - 165.5 mW

The ratio is 8.25% against the specification's 15%. The clock network is half of the idle figure. The macros'
figures rest on their typical-only views and are estimates; they are not part of the ratio.

A trial on an earlier placed top, before its clock tree and with estimated parasitics, read 15.29%. The margin
depends on the tree, so the ratio is measured again on every routed top.

Rounded reports on runs 10 and 11
---------------------------------

Top runs 10 and 11 both printed 54.470 mW of standard cells at full load, although their trees, buffers and hold
cells differ. The script took the standard cells as the design total less the macros' own figures, both read from
``report_power -format json``, which gives three significant digits unless told otherwise. The top's total
(219.9 and 220.3 mW) printed as ``2.20e-01`` in both runs, and the 40 macro figures added up to 165.530 mW, so
the difference was 54.470 mW on both. The total moves in 1 mW steps at full load and in 0.1 mW steps at idle,
which is why the idle figure did change. The run 7 figures above carry the same rounding.

The inputs were otherwise right. Each run read its own routed netlist and SPEF (run 10 with slice run 9, run 11
with slice run 11), the simulation build was reused only with identical netlists, and the SAIF annotated every
pin (591,771 on run 10, 595,963 on run 11). The script now asks for six digits and refuses a report with fewer,
and its self-test feeds it a reference report cut to three digits. Figures below are from the same SAIF files,
analysed again with the fixed script (run 11 end to end, run 10 by its timing step alone).

.. list-table::
   :header-rows: 1

   * - top run
     - idle, printed
     - idle, six digits
     - full load, printed
     - full load, six digits
     - ratio, printed
     - ratio, six digits
   * - 10 (slice run 9)
     - 4.376 mW
     - 4.353 mW
     - 54.470 mW
     - 54.468 mW
     - 8.03%
     - 7.99%
   * - 11 (slice run 11)
     - 4.576 mW
     - 4.551 mW
     - 54.470 mW
     - 54.845 mW
     - 8.40%
     - 8.30%

Run 11 draws 0.38 mW more at full load, mostly in combinational cells (+0.29 mW) and the clock network
(+0.12 mW). The macros read 165.480 mW on both runs, because their activity and views do not depend on the top's
layout. On slice run 11 the slice alone reads 0.241 / 7.411 mW (3.25%) against the 0.239 / 7.420 mW (3.22%)
printed before. Both ratios stay well inside 15%. The design total in the six-digit report is 0.015 mW below the
sum of its groups on both runs, which has not been traced.
