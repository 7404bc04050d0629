Top first placement
===================

Run 3 placed the top (44,886 cells after synthesis) on a 272.2 x 287.3 um die with a 60.5 um spine and 11.9 um
channels between the east and west slices, using the slice's abstract and timing views written from run 2's
placement. Setup met with +74.4 ps and no TNS. The worst path runs from slice 2's result outputs through the return
crossbar's source selection into its queue (``fpr_top_place_worst_path.txt``), with two fanout buffers of 28 and 23
loads.

The clock tree of the same run was stopped. The slice's views came from a placed database without a tree, so each
slice clock pin carried a max_clock_tree_path of 7.5 ns, and the tree builder balanced the top's registers to it with
2,211 delay buffers. The top's tree needs views written from the routed slice, one corner a session, and is rebuilt
on those.

Not checked: the top's hold, routing and congestion beyond the placer's estimate.
