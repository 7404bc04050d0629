Closure runs
============

Slice, run 9
------------

Run 5 routed the slice at 55.1% on the freeze outline. We had put most of the growth down to hold cells that a
306 ps spread between gated and free clock branches called for, and run 9 first added the top's balancing of gated
branches to the slice's tree. It added no delay buffer, since the tree builder had already held the 29 gated groups
within 15 ps of the registers' median:

.. code-block:: text

   gated groups: 29 gates, 4916 registers, target 408.5 ps
   gated groups: 0 delay buffers, group means 397.8 to 424.0 ps

The 306 ps figure was the spread of the latency report, which includes the table macros that the flow hangs 80 ps
ahead of the registers on purpose. The hold cells sit on the scan chains instead. With the functional margin raised
to 16 ps, so that the slice keeps the few ps that flat timing takes from a block, the first attempt added 5,532 hold
cells, and 3,352 of them ended on SI pins:

.. code-block:: text

   SI SDFH 3352
   D SDFH 194
   A BUF 188
   B AND3 156

The flow now repairs hold in two passes, the functional paths at 16 ps with the SI pins left out, and then every
path with the test controls free at 10 ps (``shift_hold_margin_ps``). The first pass found 262 endpoints and
added 825 cells, the second 2,414 and 2,681. The outline was derived again from the routed area at 52% (plan,
"Outline after the first full pass"): 6,900 um2 of cells, taps and macros over a 123.61 um core gives a core
height of 107.46 um and a die of 14,299.6 um2, inside the specification's goal of 13,400 to 14,400 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 9
   * - core (um)
     - 123.61 x 100.98
     - 123.61 x 107.46
   * - hold cells after the tree
     - 3,296
     - 3,506
   * - utilization after the tree
     - 54.3%
     - 51.8%
   * - utilization routed (``scripts/utilization``)
     - 55.13%, fail
     - 51.95%, pass
   * - detailed route
     - 0 markers
     - 0 markers, 2,157 s on 8 threads
   * - sign-off setup at SS
     - +29.2 ps
     - +45.0 ps
   * - sign-off hold at FF
     - +2.6 ps
     - +6.1 ps
   * - sign-off IR drop
     - 0.82%
     - 0.93% (estimate, typical-only macro views)
   * - whole sign-off run
     - SIGNOFF OPEN, mutants
     - SIGNOFF OPEN, mutants; 27 passed

The flow's own extraction reads the worst hold as +0.6 ps on an SI path (``u_sweep.owed``) in shift mode, and sign-off
read +6.1 ps over both modes. The mutant score stays 24 of 30 after three attempts on the bench (signoff/pending).

The whole run (``signoff run signoff/fpr_slice.toml -j 4 --record``) took 17 min 24 s. Its first attempt failed
LVS, because the GDS step had merged the old top's GDS into the slice's: it reads every ``build/*/6_final.gds``
other than its own, and the top's holds a cell named ``fpr_slice``. The slice's GDS was written again with the old
top GDS removed, and the step now takes only the layouts of the blocks that its level places.

Top, trials 10a and 10b
-----------------------

Run 7's router left 350 markers where the ingress strip, between the west edge's pins and the rule tables, was
placed at up to 82%. For run 10 the spine grows from 60 to 68 um (776 pins then take 63% of the west edge's M4 and
M6 slots, against 71%), and the input ports lose their buffers, so that the input registers stand at their pins
(the 530 ps budget leaves about 600 ps of the cycle). Both trials ran on the old slice abstract.

Trial 10a capped the strip by a partial placement blockage. At 55% the global placer emptied the strip (0 to 16%
of each 4 um bin) and packed the input registers into the bands above and below the first rule tables at 95 to
104%, and detailed placement failed on 57 cells (DPL-0036). At 85% the strip stayed nearly empty and 521 cells failed.
The placer counts the share that a partial blockage withholds as fixed area against its own density target, so the
cap does not act as a cap. The blockage was dropped.

Trial 10b, without the blockage, placed every cell. The strip sits at 10 to 50% with a spot of 65 to 86% at its
south-east corner (x 12 to 20 um, 9 to 17 um above the spine's south edge), against 70 to 82% over the whole strip in
run 7. Global routing ended without overflow after two extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              606082        206996           34.15%             0 /  0 /  0
   M3              812569        263363           32.41%             0 /  0 /  0
   M4              631095        222648           35.28%             0 /  0 /  0
   M5              621658        106825           17.18%             0 /  0 /  0
   M6              430334        135711           31.54%             0 /  0 /  0
   M7              434912          5898            1.36%             0 /  0 /  0
   Total          3536650        941441           26.62%             0 /  0 /  0

Repair at global route fixed 45 slew and 3 capacitance misses and reached +26.8 ps of setup. The trial was stopped
in hold repair, and run 10 was started on the new slice.
