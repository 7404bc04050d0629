Queue depths from the workload
==============================

Two depths were left to the workload's measured throughput: ``PUQ_DEPTH`` in the slice (4 to 16) and the crossbars'
destination queues in the top (2 to 4). The goal is 2.38 G fragments/s. Each figure below is the ``workload`` run's
``FIGURE throughput_gfps``.

The update queue is written straight through in every cycle but the clearing walk, so it never holds more than one
entry. Its depth acts only through the credit, which must cover the four stages in flight and one more request:

.. list-table::
   :header-rows: 1

   * - PUQ_DEPTH
     - seed 1
     - seed 2
     - seed 3
   * - 4
     - 2.135
     - 2.137
     - 2.112
   * - 5
     - 2.444
     - 2.440
     - 2.447
   * - 8
     - 2.444
     - 2.440
     - 2.447

``PUQ_DEPTH`` is set to 5, the smallest depth that meets the goal and the one nearest the planned 22,000 cells.

The crossbars were measured with the slice at its then default depth of 8, which gives the same throughput as 5:

.. list-table::
   :header-rows: 1

   * - steering / return queue
     - throughput (Gfps)
     - top cells
   * - 2 / 2
     - 2.266
     - 34,400
   * - 3 / 3
     - 2.347
     - about 39,800
   * - 4 / 2
     - 2.41 to 2.45 over four seeds
     - 39,600
   * - 4 / 4
     - 2.49
     - 44,100

The steering depth is what matters, so the steering queue has four entries and the return queue two. The cell counts
in this table are from a quick flat synthesis with clock gating; the flow's own synthesis of the same RTL gave 44,886
(run 3). The margin over the goal is small (about 1%), and the workload's mix (one datagram in eight arrives with its
first fragment last) sets it.
