Slice first route
=================

Run 2 was routed on M1 to M6 from its clock-tree database. Global routing ended with no overflow after its extra
iterations (22% of the routing resource used). Detailed routing converged in six iterations, in 70 minutes on four
threads and 12.4 GB at its peak:

.. code-block:: text

   iteration   0      1      2     3    4    5
   violations  10713  1510   1137  69   9    0

Total signal wire length was 191,738 um with 320,715 vias. This run used the RTL before the update-queue and
park-buffer storage was decoded entry by entry, so it is a routing trial of the floorplan and not the database that
sign-off reads. Not checked on it: timing after extraction, antennas, fill and GDS.
