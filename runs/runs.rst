Runs
====

Every run is at full size, at 1.176 ns, at the SS corner with 5% OCV on cells and nets, 10% on the typical-only
macros and 35 ps of setup uncertainty, on 4 threads (routing on 8 from run 5). Slack is in ps, areas are standard-cell areas in um2 (macros
excluded), and utilization counts cells, taps and macros over the core. "RTL" names the commit whose sources the run
synthesized. Hold is reported once the clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - utilization
   * - 1
     - slice
     - first complete RTL, before ecf1bd2
     - detailed placement
     - -31.3
     - -88.7
     -
     -
     -
     - 3,876
     - 51.6%
   * - 2
     - slice
     - ecf1bd2 (PUQ_DEPTH 8)
     - detailed placement
     - +93.8
     - 0
     -
     -
     -
     - 3,802
     - 51.9%
   * - 2
     - slice
     - ecf1bd2
     - clock tree, hold repaired
     - +8.4
     - 0
     - +10
     -
     -
     - 4,308
     - 55.8%
   * - 2
     - slice
     - ecf1bd2
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     -
   * - 2
     - slice
     - ecf1bd2
     - extracted after route
     - +199
     - 0
     - -40
     - 0
     - 0
     -
     -
   * - 2
     - slice
     - ecf1bd2
     - sign-off (timing, layout, decks)
     - +42.0
     - 0
     - -0.35 (FF)
     - 0
     - 12,194
     - 4,250
     - 55.8%
   * - 4
     - slice
     - 3c0c506 (PUQ_DEPTH 5, storage decoded)
     - detailed placement
     - +114.1
     - 0
     -
     -
     -
     - 3,500
     - 51.7%
   * - 4
     - slice
     - 3c0c506
     - clock tree, hold repaired
     - +15.1
     - 0
     - -20.6 at ``rst_n``
     -
     -
     - 3,958
     - 55.3%
   * - 4
     - slice
     - 3c0c506, scan enable buffered
     - detailed route, extracted by the flow
     - +183.8
     - 0
     - -56.6
     - 0
     - 0
     -
     - 55.8%
   * - 5
     - slice
     - 3c0c506, macro clocks ahead, dense macro straps
     - clock tree, hold repaired
     - -11.6
     - -13.2
     - -16.0 at ``rst_n`` (estimate)
     -
     -
     - 3,919
     - 55.0%
   * - 5
     - slice
     - 3c0c506
     - global route
     - +17.8
     - 0
     - met
     - 0
     -
     - 3,931
     - 55.1%
   * - 5
     - slice
     - 3c0c506
     - detailed route, extracted (5_route.spef)
     - +35.6
     - 0
     - -1.6
     - 0
     - 0
     - 3,931
     - 55.1%
   * - 5
     - slice
     - 3c0c506
     - sign-off, whole run (SIGNOFF OPEN, mutants)
     - +29.2
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 3,865
     - 55.1%
   * - 5
     - slice
     - 3c0c506, ECO trial at a 10 ps hold margin
     - ECO, detailed route, extracted
     - +35.0
     - 0
     - +8.0 (FF)
     -
     - 0
     - 3,938
     - 55.2%
   * - 5
     - slice
     - 3c0c506, ECO trial
     - sign-off, nine layout and timing checks (SIGNOFF PARTIAL)
     - +28.4
     - 0
     - +8.0
     -
     - 0 (36 of 143 windows)
     - 3,871
     - 55.2%
   * - 3
     - top
     - 3a384d0 (queues 4 and 2)
     - detailed placement
     - +74.4
     - 0
     -
     -
     -
     - 7,634
     - 87.0%
   * - 3
     - top
     - 3a384d0
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     -
   * - 6
     - top
     - 3c0c506, routability-driven placement, balanced tree
     - detailed placement
     - +91.0
     - 0
     -
     -
     -
     - 7,739
     - 86.8%
   * - 6
     - top
     - 3c0c506
     - clock tree, hold repaired (7,576 hold cells)
     - -6.2
     - -11.6
     - met (estimate)
     -
     -
     - 8,898
     - 88.4%
   * - 6
     - top
     - 3c0c506
     - global route, repaired
     - +10.7
     - 0
     - met
     - 0
     -
     -
     -
   * - 7
     - top
     - 3c0c506, as run 6, router bounded at 20 passes
     - detailed route (stopped at 20 passes)
     -
     -
     -
     - 0
     - 350 markers
     - 8,951
     - 88.5%
   * - 7
     - top
     - 3c0c506
     - sign-off, routed GDS
     - -77.9
     - -5,364
     - -4.9
     - 0
     - 350 markers, 38 shorts
     -
     -
   * - 8
     - top
     - 3c0c506, corrected slice views, tables 6 um east
     - clock tree
     - +8.9
     - 0
     -
     -
     -
     - 8,988
     - 88.5%
   * - 8
     - top
     - 3c0c506
     - global route (stopped, not converging)
     -
     -
     -
     - not removed after over 100 extra iterations
     -
     -
     -

The top's utilization counts the four slices as macros over the whole core. Its slack is against the slice's views
from run 2's placement, with ideal clocks, so it is an estimate until the views come from the routed slice.

Records
-------

.. toctree::

   slice_first_placement
   queue_depths
   slice_tree_scan_order
   top_first_placement
   slice_first_route
   slice_trial_signoff
   slice_current_route
   slice_storage_decode
   slice_macro_clocks
   top_clock_balance
   top_route
   top_final
   top_power_ratio
   eco_trial

The pictures ``fpr_slice_place.png`` and ``fpr_top_place.png`` are drawn by ``scripts/picture.py`` from the DEF of
runs 2 and 3 after placement. ``fpr_slice_place_worst_path.txt`` and ``fpr_top_place_worst_path.txt`` are the first
path of each level's placement timing report, copied unchanged.
