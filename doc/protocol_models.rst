Protocol models
===============

The slice reads its fragment table, its pending-update queue and its park queues early in the pipeline and writes them
later. Their ordering rules are checked in two Murphi models, which rumur turns into C verifiers. Both run at the smallest
size at which requests collide: one set, two ways, three datagrams and two park slots.

- ``model/fpr_messages.m`` decides one request at a time, as the decision table in Interface (section Fragment table)
  states it, and lets the park-write buffer, the drain, the sweeper and the epoch step interleave freely with the
  decisions and with each other.
- ``model/fpr_pipeline.m`` runs the slice cycle by cycle from edge 4 to edge 7, with the macros' read latency and every
  buffer between the decision stage and the ports.

``make model`` builds and runs both with four threads. It compiles the generated C with ``-O2 -mcx16`` and stops each
run after 300 s. A run fails on an error, a deadlock, a time-out or a cover that is never reached. ``make -C model
model-norecheck`` runs the pipeline without the decision-stage recheck and again without the correction of the
recent-way bit, and passes only if rumur reports the missed decision in both.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time on four threads
     - result
   * - ``fpr_messages.m``
     - 375,820
     - 11 s
     - no error, every cover reached
   * - ``fpr_pipeline.m``
     - 2,173,992
     - 161 s
     - no error, every cover reached
   * - ``fpr_pipeline.m`` without the recheck
     - 206
     - under 1 s
     - fails, "decision misses an earlier decision"
   * - ``fpr_pipeline.m`` without the recent-way correction
     - 4,764
     - under 1 s
     - fails, "decision misses an earlier decision"

Rumur's symmetry reduction over the three datagrams is heuristic, so the state counts move by about 10% when the rules
are reordered. The recent-way bit doubles the states in which both ways are live, since the victim depends on it
there. The pipeline model's liveness proof runs on one thread and takes about two thirds of its time.

Checks
------

Both models check the same properties.

- Ownership. A park slot belongs to exactly one queue, counted by walking every pending entry's queue (stale or not)
  and every job. No two live ways hold one datagram, and a pending entry's queue holds only its own datagram.
- Data. A hit or a released fragment carries its own datagram's PSID. In the message model a key is used again by a
  new datagram with its own PSID, so a PSID from a stale entry or from another datagram is an error.
- Exactly once. Every accepted fragment is in exactly one place (a stage, the result buffer, a slot), and a result for
  a fragment that is not held is an error.
- Progress. From every state, a state with no parked fragment, no job and no buffered park write can be reached
  (rumur's liveness), and rumur's deadlock check is on.
- Epoch. An entry that would be stepped past an age of two is an error, so every entry is swept between two steps.

Each receiver in the message model raises an error on a message that its state does not expect: a park write to a slot
that is not waiting for it, a drain that reaches a free slot, a drained fragment that was never parked, a job pushed
into a full queue.

The pipeline model adds these checks.

- Every decision sees every earlier one. The view that the decision stage uses (edge 5 search, then the recheck) must
  equal the table as all earlier decisions left it, and a victim choice must read the recent-way bit as all earlier
  decisions left it. With this check the pipeline takes exactly the decisions of the message model, in slice order.
- No table update is lost. The newest write to each way, in the write register, the queue or the macro, always equals
  the table as the decisions left it.
- No buffer overflows (result buffer, update queue, park-write buffer, job queue), so nothing is lost while
  ``res_ready`` is low.
- A drain reads only a slot that holds a descriptor, in the macro or in the park-write buffer.

Every property was seen to fail once on a deliberately broken copy of its model. The faults and the errors they gave:

.. list-table::
   :header-rows: 1

   * - fault
     - error
   * - no decision-stage recheck
     - decision misses an earlier decision
   * - recent-way bit read at edge 6 with no correction
     - decision misses an earlier decision
   * - recent-way bit corrected by the newer of the two decisions ahead only
     - decision misses an earlier decision
   * - a non-first fragment claims the victim when it is pending
     - a park slot belongs to exactly one queue
   * - lookup search leaves out the write in flight
     - the search reads a macro word whose write is still to come (left undefined in the model)
   * - credit without the reserve for the request that ``req_ready`` admits
     - result buffer overflow
   * - drain not held back by the lookups in flight
     - result buffer overflow
   * - drain does not search the park-write buffer
     - drain reads a slot that holds no descriptor
   * - second park does not update the queue head
     - a park slot belongs to exactly one queue
   * - stale entries treated as live
     - a live entry's PSID is its own datagram's
   * - drain engine never serves eviction jobs
     - liveness, every parked fragment can leave

The pipeline model
------------------

One rule is one rising edge of ``clk_core``, with the request offered and ``res_ready`` as its inputs.

- Edge 5 captures the macro data (a word written at the same edge returns its old value) and the search, which lays
  the write register and then the queue entries, oldest first, over the macro data.
- Edge 6 registers each way's stale check beside the compare, with the epoch of that cycle.
- Edge 6 also reads the set's recent-way bit from its register. A decision writes that register a cycle after it is
  made, so the bit lacks the decisions of the two cycles before. Their writes are laid over it, the newer last.
- Edge 7 decides. The two updates decided after the request's search replace its view of the ways that they wrote,
  and the hit test, the stale check and the victim choice are redone for those ways. Sweep visits take the same path.
- The decision's update goes to the write register when the queue is empty and otherwise joins the queue. A sweep
  invalidation, which can write both ways at once, takes the write register ahead of the queue.
- The park store's port serves a drain read first and otherwise writes the oldest park-write buffer entry. Read data is
  valid for one cycle only and goes to the result buffer at the next edge.
- ``req_ready`` is a register, computed from the credit below at every edge.

The credit admits a request only while every buffer has room for every request in stages 4 to 6 and for the one that
``req_ready`` may still let in:

- result buffer: results held, plus a drain read in flight, plus the lookups in flight, plus one
- update queue: entries queued, plus the lookups in flight, plus one
- park-write buffer: entries held, plus the non-first lookups in flight, plus one
- job queue: jobs held, plus the lookups in flight, plus two for each sweep visit in flight, plus one

A drain starts a read only while the result buffer has room for the lookups in flight and one more, so drains never
take room that the credit has promised. A sweep visit enters only in a cycle with no accepted request and with room for
two jobs.

Sizes and reductions
--------------------

These reductions were chosen so that both models finish well inside five minutes. None of them changes what a check sees.

- The epoch is held as each entry's age, ``(E - e) mod 16``, and a step ages every copy of every entry at once. Every
  rule reads only whether the age is 0, 1, or 2 or more. The model asserts that no entry is stepped past two, so the
  4-bit difference never wraps and the short encoding decides exactly as the 4-bit one. A copy in flight in the
  pipeline can be one step older, which the saturating age still reads as stale.
- The models allow one sweep visit of the set between epoch steps. Only the first visit after a step can find a stale
  entry, and a later visit, like the idle cycle that the sweeper forces when its window has none, is an idle cycle to
  the slice.
- Fragments are counted per datagram, not named, because non-first fragments of one datagram are interchangeable.
  First fragments may repeat.
- The pipeline model keeps one PSID per datagram and no key reuse. Stale PSIDs are covered by the message model,
  and the pipeline's "every decision sees every earlier one" ties the two together.
- The pipeline's result buffer is a count. A first fragment's result enters the first-in first-out buffer at the edge
  that queues its release job, and a drained fragment enters two edges later at the earliest, so the order check
  needs no tag.
- Copies that no later step reads are left undefined: a macro word with a write still to come, a stage's view of a way
  that a younger decision wrote, and a recent update that no stage will recheck against.
- The recent-way bit and its copies are left undefined while a way is invalid or stale, because a victim choice reads
  the bit only when both ways are live and a way becomes live only through a write that sets it. The pipeline model
  keeps a stale way's bit while a lookup in stage 6 may have compared before the epoch step. Rumur stops on any read of an
  undefined value, so a copy dropped while still needed shows as an error.
- The pipeline model lays the two recent-way writes over the bit at the edge at which it is read, where both are
  already known, not a cycle later in the decision stage. The decision sees the same value. A write with no lookup in
  stage 5 enters the register at once, since nothing can read the register before the hardware writes it.
- The update queue, result buffer, park-write buffer and job queue each have four entries in the pipeline model. Four
  is the least that lets three requests in flight and a fourth be admitted.

What the models leave out
-------------------------

- Unfragmented headers, the rule-usable bit and NO_RULE, which travel with the PSID and take no other path.
- The arrival pipe in the descriptor, the crossbars, the other sets and slices, and the 10-cycle bound.
- The clearing walk, resets, register accesses and changes of ``SWEEP_INTERVAL`` or ``EPOCH_PASSES``.
- A full park store at 256 slots. The models fill their two slots, which exercises the same DROP_PARK_FULL path.
- Throughput. The models check that nothing waits forever, not how long it waits.
- Which datagrams the replacement rule keeps. The models check that every decision of the rule keeps the properties
  above, and that the pipeline makes the same decisions, but not how often a datagram in flight is given up.

Findings
--------

Without the decision-stage recheck the pipeline fails at once (design review, finding 1). With the visibility check off,
the faults that show at the ports are:

- two non-first fragments of one datagram on consecutive cycles orphan the first one's park slot
- a first fragment that misses the park of the cycle before takes its way, and a repeat of that first fragment then
  takes the other way, so one datagram holds both ways
- two copies of a first fragment back to back behind parks both release the same queue, and the drain reads a freed
  slot
- a sweep visit whose search falls at the edge of a park's decision works on the entry as it stood before the park

With the recheck in place, no update ever waits in the pending-update queue during operation. A sweep invalidation takes
the write port in its own decision slot, and every decision writes at most one set in one cycle, so the port never
meets two writes. The pipeline model proves this as an invariant. Outside the clearing walk the queue is therefore a
write register with a search, and ``PUQ_DEPTH`` matters only through its credit term. That term needs at least four
entries so that requests can arrive on consecutive cycles.

Without the correction of the recent-way bit the pipeline fails as well. A victim choice one or two cycles behind a
decision that used a way of its set then reads the bit from before that decision. In the shortest port-level form,
datagram 1 parks, datagram 0's first fragment takes the other way, and datagram 2's non-first fragment follows one or
two cycles later. It must find datagram 1's pending way least recently used and leave with DROP_NO_WAY. With the stale
bit it claims datagram 0's way and parks, and datagram 0's next fragment then misses. ``model_evict_parked.case``
sends the one-cycle form of this at the ports for a first fragment.

Under the rule a first fragment evicts a pending entry while the other way holds a resolved one, and a non-first
fragment is dropped with DROP_NO_WAY while the other way is resolved, whenever the pending way is the least recently
used. Both models reach these decisions, and every property holds.

An epoch step between a request's compare and its decision is reached and harms nothing. The request decides with the
epoch of its compare cycle, and a sweep visit behind it sees its update through the recheck.

Choices the models fix
----------------------

The specification leaves these open, and both models and the testbench cases assume them.

- A park changes only the queue head of its pending entry and keeps the stored epoch, so a pending datagram lives
  one to two epoch periods from the park that created the entry.
- A new park becomes the head of its queue, and the fragment that created the pending entry carries the last bit.
- A release job carries the key and PSID of the first fragment that created it. The drain never reads them back from
  the entry, which may already hold another datagram.
- A drain that takes a descriptor from the park-write buffer cancels that buffered write, so a freed slot is never
  written afterwards. The drain owns the park store's port in every cycle in which it fetches, from the macro or from
  the buffer.
- A park write reaches the port one edge after its decision at the earliest, and a job queued at an edge can be
  started by the drain at the next edge.
- A slot is freed at the edge at which its fragment enters the result buffer. A decision at that same edge still sees
  the slot occupied.
- The result buffer accepts a decision's result and a drained fragment at one edge.
- A sweep invalidation takes the table's write port ahead of the queue, and the lookup search covers the write register
  as well as the queue.
- Each way's stale check is registered at edge 6 with the epoch of that cycle.
- Order is defined at the slice's result port. A first fragment and the fragments it releases may leave on different
  pipes, and a held egress on one of them can then reorder them at the block's ports.

Testbench cases
---------------

Each counterexample that needs no sweep at a chosen cycle, and each corner that the models show matters, is a case in
``tests/cases/``. All the datagrams of one case hash to one set, and every parked fragment is released or dropped by a
first fragment, so no case waits for an epoch to pass. The testbench sends that first fragment for each datagram that a
case leaves parked. The sweep-visit counterexample needs a visit at a chosen cycle, which a case cannot ask for, and the
aging run covers it.

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
     - expected results
   * - ``model_nonfirst_back_to_back.case``
     - two non-first fragments of one datagram on consecutive cycles
     - both parked on one queue, FIRST, then two RELEASED
   * - ``model_two_ways_one_datagram.case``
     - a first fragment and its repeat behind two parks of another datagram
     - FIRST twice into one way, two HIT, then FIRST and two RELEASED for the parked datagram
   * - ``model_double_release.case``
     - a first fragment and its repeat behind two parks of their own datagram
     - two RELEASED once, FIRST twice, two HIT
   * - ``model_evict_parked.case``
     - a first fragment into a set whose ways both hold parked fragments, one cycle after the second park
     - DROP_EVICTED for way 0's fragment, FIRST, HIT on the next cycle, RELEASED for way 1, then datagram 0's
       fragment claims way 0 and parks until the testbench's first fragment releases it
   * - ``model_drain_reads_park_buffer.case``
     - a park during another queue's drain, then its first fragment at once
     - three RELEASED, two FIRST, read from the park-write buffer
   * - ``model_drain_under_hold.case``
     - the same with egress held for 40 cycles and a third datagram behind
     - every fragment leaves once after the hold

Under the decision table, the six cases give 35 results, counting the first fragment that the testbench sends for
datagram 0 of ``model_evict_parked.case``: FIRST 14, HIT 6, RELEASED 14 and DROP_EVICTED 1. These counts were worked
out from the decision table. The six cases have not been run alone on the RTL with the recent-way bit.
