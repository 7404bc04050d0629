Slice clock tree and scan order
===============================

The first clock tree of run 2 gave about 280 ps of skew between the gated branch below the root clock gate and the
free-running branch. The scan chains had been stitched by placement alone, so consecutive flops of a chain sat on
branches far apart in arrival, and hold repair ran out of buffers:

.. code-block:: text

   [WARNING RSZ-0060] Max buffer count reached.
   5491 hold buffers

The chains are now reordered after the tree, from late to early clock arrival within each chain, so each shift hop
goes from a later to an earlier or equal arrival. With that order the tree stage met setup at +8.4 ps with no TNS and
hold with about 10 ps of margin, at about 5% of the cell area in hold buffers. Utilization rose from 51.9% to 55.8%.

The skew itself is unchanged and is the next item for the tree: the macros' read clocks arrive up to 488 ps after the
root, against 204 ps for the earliest flops.
