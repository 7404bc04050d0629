Run 21 trials
=============

Both trials ran the tree stage (``flow/stages/cts.tcl``) of commit c852d82's flow on a copy of run 20's placement
database (``3_place.odb`` of the level, built at 4f431d7), 4 threads, in a scratch folder, and read the result with
the probes in this folder. The top's trial read run 20's slice views. Neither trial routed.

Trial 21a: the slice's enable-net slew repair
---------------------------------------------

``enable_slew_probe.tcl`` on run 20's own tree-stage database read run 20's worst enable, ``_40330_/ENA`` on net
``_17200_``, at 316.8 ps at SS with placement parasitics (329.7 ps routed, at sign-off), and six more ENA pins of the
same gate's copies between 312.8 and 316.5 ps.

The tree stage of c852d82 repaired four enable nets once the gate copies stood:

.. code-block:: text

   group gates: 28 gates, 143 clones of ICGx5_ASAP7_75t_L, at most 20 registers within 40 um each, 28 test-enable buffers
   tree_slew: slew repair on _17207_, 12 loads, buffer at (80.09, 46.70) um
   tree_slew: slew repair on _17200_, 12 loads, buffer at (80.10, 46.13) um
   tree_slew: slew repair on _00040_, 11 loads, buffer at (88.58, 98.24) um
   tree_slew: slew repair on _06369_, 8 loads, buffer at (89.00, 100.46) um
   tree_slew: 4 nets repaired for slew over 272 ps

The probe on the trial's database: the slowest ENA pin is ``_40329_/ENA`` at 270.7 ps, under the 272 ps bound, and the
loads of ``_17200_`` read 53 ps. The tree stage's setup slack is +26.6 ps (run 20's tree stage: +13.8 ps) at 51.34%
utilization.

Trial 21b: the top's port-register chains by cluster
----------------------------------------------------

``port_register_probe.tcl`` on run 20's own tree-stage database: 1 of 1,278 port registers beyond 58.8 ps of the mean,
and the five registers that failed sign-off on one leaf (``clknet_4_7__leaf_clk_core_regs_port_delay_0_3``) at +55.6
to +59.2 ps with 80.3 to 80.9 ps of clock slew at SS. Run 20's pass built 39 delay buffers for 23 early registers in
10 leaf nets.

The tree stage of c852d82:

.. code-block:: text

   port registers: 1278, pass 0, 23 early by more than 25 ps in 10 leaf nets
   port registers: 1278, pass 1, 0 early by more than 25 ps in 0 leaf nets
   port registers: 67 delay buffers in 18 chains, 0 last stages taken off late chains, mean 402.1 ps, earliest 13.2 ps before it, latest 50.3 ps after it

The probe on the trial's database: no port register beyond 58.8 ps. The same five registers read +22.2 to +22.3 ps,
``csr_req[2]`` with 9.2 ps of clock slew, and the slowest port-register clock pin reads 28.9 ps at SS. The latest
port register is ``u_reg_block.access_addr[14]`` at +51.0 ps, on a gated leaf that the pass does not change (+51.0
ps in run 20's tree stage as well). The tree stage's setup slack is +27.9 ps (run 20: +26.0 ps).

Not run
-------

The trials ran no route, extraction, ECO or sign-off; their figures are the tree stage's placement estimates. Run 21
is the whole run of both levels with this flow.
