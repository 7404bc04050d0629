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
