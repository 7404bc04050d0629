Slice storage decoded entry by entry
====================================

The flow's synthesis of the slice at ``PUQ_DEPTH`` 5 built 952 update-queue data flops (8 x 119) although the queue
has five entries and only five valid bits. Written through a pointer, the queue and the six-entry park-write buffer
were inferred as memories and mapped with a power-of-two word count, so three and two words existed that no pointer
could reach. Both are now written and read by a decode of each entry:

.. list-table::
   :header-rows: 1

   * - figure
     - before (b064376, PUQ_DEPTH 5)
     - after (3c0c506)
   * - cells after synthesis
     - 24,144
     - 22,091
   * - update-queue data flops
     - 952
     - 595
   * - park-write buffer entries
     - 8
     - 6

All twelve bench runs and the four-state check passed on the new RTL before the commit. The slice's routed
database is being rebuilt from it.
