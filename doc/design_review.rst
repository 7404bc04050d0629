Design review
=============

The architecture was reviewed against the requirements before design work began. Concrete cases were worked through
it step by step (ordinary operation, limits, errors and mode changes), and its budgets were recomputed from the ASAP7
views. Only faults shown by a failing case are kept. Rows 1 to 12 come from that review. The change to drop and release
jobs, the single stale rule and the forced sweep slot were then reviewed in the same way, which gave rows 13 to 16. The
recent-way replacement rule of the fragment table was reviewed in the same way: rows 17 and 18 are the faults of the
rule that it replaced, and rows 19 to 21 come from the review of its first form, in which a resolved way went before a
pending one.

Edge numbers are those of the pipeline table in :doc:`plan`. A serious finding loses or corrupts a header, or misses
a target. A moderate one does so only in a corner case, or leaves a size or budget wrong.

Bench runs are named by their ``+test=`` argument. The Murphi models run under ``make model``, and the ``cases`` run
plays every file in ``tests/cases/``, the models' counterexamples among them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - row
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - 1
     - Fragment B enters at edge 5, one cycle behind its first fragment A, and searches the update queue before A's
       insert is in it. B parks and its datagram is dropped later.
     - serious
     - The decision stage compares its set with the updates decided after its own search (the two requests ahead of
       it) and redoes the hit test and victim choice. Sweep steps pass the same check.
     - ``visibility``, ``model/fpr_pipeline.m``
   * - 2
     - With the update queue seen full, the requests at edges 4 to 6 still decide, and with ``res_ready`` low a result
       at edge 7 is overwritten.
     - serious
     - ``req_ready`` falls by credit, so the update queue, result buffer, park-write buffer and job queue cover every
       request in stages 4 to 7. A result buffer merges lookup results with drained fragments.
     - ``backpressure``, ``model/fpr_pipeline.m``
   * - 3
     - A park decided while another queue drains cannot write its descriptor and is lost.
     - serious
     - A park-write buffer ahead of the port, inside the credit. A drain reads a slot that is still in the buffer from
       there.
     - ``parking``, ``model/fpr_pipeline.m``
   * - 4
     - A flood of keys hashing to one slice leaves the sweeper no idle read cycle, and the epoch then aliases.
     - serious
     - The sweeper can take a request slot, and the epoch advances only after complete passes.
     - ``aging``
   * - 5
     - A lone fragment stops at stage 5 because no enable term keeps the root gate open. Through a synchronous reset
       the bulk flops are never clocked.
     - serious
     - The enable adds the valid bits of stages 4 to 7 and of the result buffer, and the registered reset. The minimum
       core reset covers one gated edge.
     - ``latency`` after a long idle period, gate-level runs from random starts, ``scripts/xcheck`` (four-state
       Icarus)
   * - 6
     - Unfragmented headers in every slice cost 0.7 lookups a cycle of power and evict live entries.
     - serious
     - Ingress carries fragments only. An unfragmented header that arrives anyway returns with its own port's PSID and
       is never inserted.
     - ``unfragmented``, ``idle``
   * - 7
     - A rule write held across a core reset meets the clearing walk on the rule table's single port.
     - serious
     - The core side withholds its acknowledge until both walks are done.
     - ``resets``
   * - 8
     - A stale pending way with parked fragments is overwritten and its slots are never freed.
     - moderate
     - Its queue is dropped (now through a job, row 13).
     - ``model/fpr_messages.m``, ``aging`` with a full set
   * - 9
     - A core reset right after the acknowledge rises changes the read data that the register side has sampled.
     - moderate
     - The read-data holding register takes no reset and is loaded only by a read.
     - ``resets``
   * - 10
     - Four-fragment datagrams in reverse order give 0.67 fragments a cycle against 0.70, because each park costs two
       port cycles.
     - moderate
     - None inside the fixed memory set. The specification states the 1/(2p) bound and the workload its arrival
       order.
     - ``workload``, ``parking`` (reverse order)
   * - 11
     - The top's estimate and the spine leave out the crossbar queues. A 50 um spine would be 59% full.
     - moderate
     - Queue depth from the workload, the top's size corrected at first synthesis to 25,000 to 31,000 cells, and a
       spine of about 60 um.
     - first-synthesis cell counts, placed spine utilization and congestion
   * - 12
     - A fragment parked from pipe 2 and released by a first fragment from pipe 0 leaves on pipe 0.
     - moderate
     - The descriptor holds the arrival pipe.
     - ``parking``
   * - 13
     - A first fragment meets a set whose ways both hold parked fragments, and cannot be inserted until a queue has
       been dropped.
     - serious
     - The evicted or reused way's queue goes into a job queue covered by the credit, and the way is overwritten in the
       same update.
     - ``visibility``, ``model/fpr_messages.m``, ``model/fpr_pipeline.m``
   * - 14
     - An entry written just before an epoch step is treated as stale on the next cycle.
     - serious
     - An entry is stale when ``(E - e) mod 16`` is 2 or more, and that one rule is used everywhere.
     - ``visibility``, ``aging``, ``model/fpr_messages.m``
   * - 15
     - The sweeper's reserved slot meets a lone header, which then takes 11 cycles.
     - serious
     - The slot is forced only when the sweep window has offered no idle cycle.
     - ``latency`` at every phase of the sweep window
   * - 16
     - A register-domain reset changes the request fields while the core side samples them.
     - moderate
     - The request-field registers take no reset and are loaded only when a request starts.
     - ``resets`` (a register reset at every core-cycle offset of a transfer); zero-delay simulation cannot show the
       partly cleared capture itself, so the fields' structure is held by the ``qualified`` crossing entries of the
       top's sign-off configuration
   * - 17
     - Finished datagrams W and V fill a set. 200 cycles later the first fragments of A and B arrive, then their last
       fragments. A takes way 0 from W and B takes way 0 from A, because every eviction between resolved ways of one
       epoch was a tie that went to way 0. A's last fragment leaves as DROP_NO_WAY.
     - serious
     - Each set has a recent-way bit, written by every first fragment and every non-first fragment that hits or
       writes an entry, and the victim is the least recently used way.
     - ``cases`` (its replacement check: the directed case in every slice with its leave edges, and in-order traffic
       with at most two datagrams in flight in a set, 0 given up while the other way was unused since before they
       began), ``recent_way_one_ahead.case``, ``recent_way_two_ahead.case``, ``model/fpr_pipeline.m``
   * - 18
     - In a set filled by finished datagrams, a non-first fragment that arrives before its first fragment is dropped
       with DROP_NO_WAY instead of parked. In steady traffic the table is always full of resolved entries, so nearly
       every early fragment was dropped.
     - serious
     - A non-first fragment with no entry and no free way claims the victim when it is resolved, and parks.
       DROP_NO_WAY is left only for a pending victim.
     - ``cases`` (its replacement check: the directed case, and 0.7 headers a cycle with half the datagrams sent
       first fragment last, at most 5% of early fragments dropped with DROP_NO_WAY)
   * - 19
     - With a resolved way preferred to a pending one: F1 G1 G2 H1 F2 H2 A1 B1 A2 B2 into one set. H evicts F, F2
       leaves a pending entry whose first fragment has passed, and that entry keeps its way for an epoch period. B1
       then evicts A, which is in flight, while the other way holds F, unused since before A began.
     - serious
     - The victim is the least recently used way whatever its state.
     - ``model/fpr_messages.m``, ``model/fpr_pipeline.m``, and the in-order count of row 17
   * - 20
     - The 256 recent-way flops, their read mux and write decode add about 200 um2 to the slice, which puts the
       routed slice near 53% in the old outline, against the 51% to 52% window.
     - moderate
     - The slice's core height is derived again from run 18's routed area and the bits' synthesized area, at 51.5%.
     - runs 20 and 21, ``scripts/utilization`` and sign-off ``goals``
   * - 21
     - After a reset from all ones, every way is live. Two probe datagrams that each send their first fragment and then
       their last take the two ways in turn as least recently used victims, so a walk that left the ways live shows
       no miss.
     - moderate
     - None in the design. The probe relies on the state that the walk leaves, which is checked through the ways'
       later decisions only.
     - ``resets``; listed as a weakness of the bench in the run record

Results
-------

Every run named above passes on the RTL of the commit that the README names, and both Murphi models pass, with the
variants without the decision-stage recheck and without the recent-way correction failing as expected. On the RTL of
00c0423, before the recent-way bits, the replacement check of the ``cases`` run fails on the directed cases of rows 17
and 18 and on the early-fragment count (18,588 of 18,588 dropped). The four-state check passes and fails on its broken
copy. The top's runs catch 27 of 30 drawn mutants (three survivors) and the slice's 25 of 30; the slice's survivors,
none of which changes a port in a reachable cycle, are listed in ``signoff/pending`` with the reason for each.
Coverage is 100% of lines and branches at both levels. The reset probe's weakness of row 21 is open.
