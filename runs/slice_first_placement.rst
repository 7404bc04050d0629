Slice first placement
=====================

Run 1 placed the first complete slice RTL (24,987 cells after synthesis, PUQ_DEPTH 8) on a 123.6 x 106.9 um core at
51.6% utilization. Setup missed by 31 ps with 89 ps of TNS:

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk_core)
   Endpoint: u_csr.result_count[31]$_SDFFE_PN0P_
        400.0  400.0 ^ input external delay
         37.4  441.0 ^ input2948/Y (BUFx2_ASAP7_75t_L)
         40.7  543.2 v _38785_/Y (OR3x1_ASAP7_75t_L)
         ...   (17 OR3x1 in a row)
         49.2 1113.2 v _38801_/Y (OR3x1_ASAP7_75t_L)
                             -31.3   slack (VIOLATED)

The RESULT_COUNT and DROP_COUNT registers counted a result in the cycle of its transfer, so ``res_ready``, which
arrives 400 ps into the cycle by the slice's port budget, fed a 32-bit increment that synthesis built as a ripple
chain. The counters now count from a registered transfer, one cycle late, which the register map allows.

Run 2, on the next RTL (ecf1bd2), met setup at placement with +93.8 ps and no TNS, at 51.9% utilization. Its worst
path is now inside the decision stage (``fpr_slice_place_worst_path.txt``), from the recheck's registered update
flag to the result buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after synthesis
     - 24,987
     - 24,144
   * - setup WNS (ps)
     - -31.3
     - +93.8
   * - setup TNS (ps)
     - -88.7
     - 0
   * - utilization
     - 51.6%
     - 51.9%

Not checked at this stage: hold (no tree), routability beyond the placer's own estimate.
