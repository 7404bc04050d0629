Interface
=========

The block takes IPv4 fragment headers from four pipes, finds each datagram's PSID and returns every header on the
egress of the pipe it arrived on, with the PSID and a result code filled in. Each accepted header leaves exactly once.
Everything here is what a user of the block sees at its ports and registers. The slice boundary is included because
the slice is hardened and integrated as its own macro.

Top-level ports
---------------

P is the pipe number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core and header clock, 850 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous assertion
   * - ``ingP_valid``
     - in
     - 1
     - clk_core
     - ingress header valid
   * - ``ingP_ready``
     - out
     - 1
     - clk_core
     - ingress ready; a header transfers at an edge where valid and ready are both high
   * - ``ingP_hdr``
     - in
     - 192
     - clk_core
     - ingress header
   * - ``egrP_valid``
     - out
     - 1
     - clk_core
     - egress header valid
   * - ``egrP_ready``
     - in
     - 1
     - clk_core
     - egress ready
   * - ``egrP_hdr``
     - out
     - 192
     - clk_core
     - egress header
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request level
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - register acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs

Scan chain bits 4s+c (s = 0 to 3, c = 0 to 3) are chain c of slice s, wired straight to the slice's own scan ports.
Bits 16 to 22 are the top's own ``clk_core`` chains and bit 23 is the top's ``clk_reg`` chain.

Header layouts
--------------

The key is the 88-bit value ``{source address, destination address, identification, protocol}``, which is exactly
bits 87:0 of both headers.

Ingress header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - protocol
   * - 23:8
     - identification
   * - 55:24
     - destination address
   * - 87:56
     - source address
   * - 100:88
     - fragment offset, in units of 8 bytes
   * - 101
     - MF (more fragments)
   * - 109:102
     - rule index, from the upstream MAP rule lookup
   * - 125:110
     - destination port; read only when the fragment offset is 0
   * - 157:126
     - context, returned unchanged
   * - 191:158
     - reserved, ignored

Egress header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 101:0
     - as the ingress header
   * - 105:102
     - result code
   * - 109:106
     - zero
   * - 125:110
     - PSID (zero for codes 4 to 8)
   * - 157:126
     - context
   * - 191:158
     - zero

A header is a *first fragment* when its offset is 0 and MF is 1, a *non-first fragment* when its offset is not 0, and
*unfragmented* when its offset is 0 and MF is 0. The chip sends only fragments to the block, but an unfragmented header
is handled as below and never enters the fragment table.

Hash, slice and set
-------------------

The hash is CRC-16/CCITT with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, taken over the
88 key bits from bit 87 down to bit 0. In bit-serial form, for each key bit b: ``f = crc[15] ^ b``, then
``crc = (crc << 1) ^ (f ? 0x1021 : 0)``. For the ASCII string ``123456789`` this gives 0x29B1. Hash bits 15:14 select
the slice and bits 7:0 the set within it. All fragments of one datagram therefore meet in one set of one slice.

Rule word and PSID
------------------

The rule table holds 256 rule words, indexed by the header's rule index.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 4:1
     - PSID offset a
   * - 9:5
     - PSID length k
   * - 31:10
     - reserved; stored and read back, no effect

A rule is usable when it is valid, k is at most 16 and a + k is at most 16. The PSID is then
``(dst_port >> (16 - a - k)) & ((1 << k) - 1)``, and 0 when k is 0. An unusable rule gives code NO_RULE and a PSID of 0.

Result codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - given to
   * - 0
     - FIRST
     - a first fragment with a usable rule; its entry is written
   * - 1
     - HIT
     - a non-first fragment that found its datagram's resolved entry
   * - 2
     - RELEASED
     - a parked non-first fragment, released when its first fragment arrived
   * - 3
     - UNFRAGMENTED
     - an unfragmented header with a usable rule; PSID from its own port, no table change
   * - 4
     - NO_RULE
     - as codes 0 to 3 where the rule (of the header itself, or of the datagram's first fragment) was unusable
   * - 5
     - DROP_AGED
     - a parked fragment whose entry went stale before its first fragment arrived
   * - 6
     - DROP_EVICTED
     - a parked fragment whose pending entry was the victim of another datagram's first fragment
   * - 7
     - DROP_PARK_FULL
     - a non-first fragment that had to park while the slice's park store was full
   * - 8
     - DROP_NO_WAY
     - a non-first fragment whose datagram had no entry while both ways of its set held live entries of other
       datagrams and the victim was pending

Codes 9 to 15 are never produced.

Fragment table
--------------

Each slice holds 256 sets of two ways. An entry is invalid, pending (a non-first fragment arrived first and is parked)
or resolved (the first fragment has been seen). A valid entry stores its key, PSID, whether its rule was usable, the
epoch at which it was written and, when pending, the head of its park queue. A pending entry always has at least one
parked fragment.

Each slice has a 4-bit epoch E, 0 after reset. An entry written at epoch e is *stale* when ``(E - e) mod 16`` is 2 or
more. Lookups, the sweeper and the reference model use this one rule, and a stale entry is treated exactly as an
invalid one, except that its park queue is dropped when the way is reused. An entry therefore lives between one and
two epoch periods.

Requests in one slice are decided one at a time in the order the slice accepted them, and each decision sees the
result of every earlier one, including the one in the cycle before. A request judges staleness, and writes its
entry's epoch, with E as it stands in the cycle before its decision (edge 7).

Each set also has a recent-way bit R, 0 after reset, which names the way of the set that was used most recently.
The other way is the set's least recently used way. The last column of the decision table gives R after each
decision, and a sweep visit leaves it unchanged. Each decision sees R as every earlier decision left it.

A *free way* is an invalid or stale way, and way 0 is taken when both ways qualify. The *victim* is chosen only when
the key has no live entry and both ways hold live entries of other datagrams. It is the least recently used way,
whether its entry is pending or resolved. The decision for a header:

.. list-table::
   :header-rows: 1

   * - header
     - table state for its key
     - action
     - result
     - R afterwards
   * - first
     - resolved or pending entry, not stale
     - rewrite the entry as resolved with this header's PSID and epoch E, and release a pending entry's queue
     - FIRST or NO_RULE
     - the entry's way
   * - first
     - no entry, a free way
     - write a resolved entry there
     - FIRST or NO_RULE
     - that way
   * - first
     - no entry, no free way
     - write a resolved entry over the victim, and drop an evicted pending entry's queue with DROP_EVICTED
     - FIRST or NO_RULE
     - the victim's way
   * - non-first
     - resolved entry
     - none
     - HIT, or NO_RULE where the first fragment's rule was unusable
     - the entry's way
   * - non-first
     - pending entry
     - park, or drop when the park store is full
     - none yet, or DROP_PARK_FULL
     - the entry's way
   * - non-first
     - no entry, a free way, a free park slot
     - write a pending entry there and park
     - none yet
     - that way
   * - non-first
     - no entry, no free way, the victim resolved, a free park slot
     - write a pending entry over the victim and park, with no job for the resolved entry it replaces
     - none yet
     - the victim's way
   * - non-first
     - no entry, a free way or a resolved victim, no free park slot
     - none
     - DROP_PARK_FULL
     - unchanged
   * - non-first
     - no entry, no free way, the victim pending
     - none
     - DROP_NO_WAY
     - unchanged
   * - unfragmented
     - any
     - none
     - UNFRAGMENTED or NO_RULE
     - unchanged

A new pending entry is written with epoch E and the fragment's park slot as its queue head. When a free way that is
taken holds a stale pending entry, that entry's queue is dropped with DROP_AGED. A park onto an existing pending entry
changes only its queue head and keeps its stored epoch, so a pending datagram lives one to two epoch periods from the
park that created its entry.

Park store and queues
---------------------

Each slice parks up to 256 non-first fragments. A parked fragment keeps its arrival pipe, fragment offset, MF and
context; its key and PSID come from the table entry when it leaves. A released queue leaves with the releasing first
fragment's PSID and code RELEASED (NO_RULE if that rule was unusable). A dropped queue leaves with PSID 0 and its drop
code. Queues are released or dropped one fragment per cycle in the order they became due. The park store has one port,
and a draining queue takes it ahead of new parks, so each parked fragment costs two port cycles: a slice in which a
share p of fragments parks carries at most 1/(2p) fragments a cycle. Four-fragment datagrams that arrive with the first
fragment last (p = 0.75) therefore give at most 0.67 fragments a cycle to that slice.

Sweeper and epoch
-----------------

The sweeper visits one set in every SWEEP_INTERVAL cycles, sets 0 to 255 in turn, and invalidates each stale way it
finds, dropping a pending way's queue with DROP_AGED. A visit uses a cycle in which the slice accepts no request. If
its window of SWEEP_INTERVAL cycles has offered no such cycle by its last cycle, the slice holds ``req_ready`` low for
one cycle to make one. A lone header in an otherwise idle slice therefore never waits for the sweeper. E increments
modulo 16 with the visit that completes a pass, once the passes completed since the last step, that one included,
reach EPOCH_PASSES. That visit already judges with the new E. Every entry is visited between two epoch steps, so the
4-bit epoch cannot alias. Visits go on while the slice is back-pressured, so an epoch period is
256 x SWEEP_INTERVAL x EPOCH_PASSES cycles. A job queue that stays full for a whole window costs that window's visit,
and the period then grows by one window. A write of SWEEP_INTERVAL takes effect in the window in progress, and a
window that has already run that long ends at once without a forced slot. A write of EPOCH_PASSES counts the passes
completed since the last step.

Throughput and latency
----------------------

Each pipe accepts at most one header a cycle, and each slice decides at most one header a cycle. On egress,
``egrP_valid`` and ``egrP_hdr`` stay unchanged while ``egrP_valid`` is high and ``egrP_ready`` is low. An idle pipe
holds ``ingP_ready`` high, so a lone header is accepted in the cycle it is offered. A header that meets
no contention (every queue on its path empty, no drain or sweep slot on its slice, no rule access, egress ready) is
accepted at edge 0 and presented on egress with ``egrP_valid`` high from edge 9, so that it transfers at edge 10. A
slice register access holds back no pipe. The block never holds a header back by more than these ten stages when
nothing competes with it.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two headers of one pipe that go to one slice and are not parked
     - leave in the order of acceptance
   * - headers of one pipe that go to different slices
     - order is free
   * - headers of different pipes
     - order is free
   * - a first fragment and the fragments it releases
     - the first fragment leaves its slice first, and first on egress among those of one pipe; the order among
       the released fragments is free
   * - a released fragment and a header of its pipe accepted after the releasing first fragment
     - order is free; the release takes the park store's port as it comes free, so the cycle in which each released
       fragment leaves is not fixed
   * - two fragments of one datagram in consecutive cycles
     - the second is decided against the first's table update
   * - two first fragments of one datagram back to back
     - one entry; the second rewrites it
   * - two datagrams of one set back to back
     - each takes its own way when one is free
   * - two non-first fragments of one pending datagram back to back
     - both are parked on one queue and both leave
   * - two parks for one slot
     - impossible; a slot is reused only after its fragment has been read out
   * - a drain that reaches a slot whose park is still being written
     - reads the fragment being written
   * - a sweep visit and a lookup of one set
     - decided in slice order; the sweep removes only what a lookup already treats as stale
   * - a rule write and a header on any pipe
     - ingress is held back on every pipe (``ingP_ready`` low) until the input stages are empty, which takes a
       few cycles, and the access then takes every rule-table port for one cycle. A header whose rule is read after
       that cycle sees the new word, so every header accepted after ``reg_ack`` rises for the write sees it. Which
       earlier headers see it is free. A rule read holds ingress back the same way
   * - a register access and the clearing walks
     - the access waits until both walks are done
   * - a slice register write and traffic
     - takes effect within four cycles; which headers see the old value is free

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The requester drives ``reg_we``, ``reg_addr`` and
``reg_wdata``, raises ``reg_req`` and holds all four until it sees ``reg_ack`` high. It then lowers ``reg_req``, and
``reg_ack`` falls after that. A new request may start once ``reg_ack`` is low. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The read data is held in a register that only a read loads, so ``reg_rdata`` keeps the
last read's data through register writes and through a core reset. After a register reset its value is undefined
until the next read completes. No register has a read side effect, so a repeated access is harmless. An address with no
register reads 0 and ignores writes.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - RO
     - 0x46505201
     - block identifier
   * - 0x0400 + 4i
     - RULE[i]
     - RW
     - 0
     - rule word i (i = 0 to 255); a write goes to all four rule tables, a read comes from pipe 0's
   * - 0x1000 + 0x100s + 0x00
     - SWEEP_INTERVAL
     - RW
     - 1024
     - bits 15:0, cycles between sweep visits of slice s; a write whose bits 15:0 are below 16 stores 16
   * - 0x1000 + 0x100s + 0x04
     - EPOCH_PASSES
     - RW
     - 4
     - bits 7:0, sweep passes per epoch step; a write whose bits 7:0 are 0 stores 1
   * - 0x1000 + 0x100s + 0x08
     - EPOCH
     - RO
     - 0
     - bits 3:0, current epoch of slice s
   * - 0x1000 + 0x100s + 0x0C
     - PARK_USED
     - RO
     - 0
     - bits 8:0, occupied park slots of slice s
   * - 0x1000 + 0x100s + 0x10
     - RESULT_COUNT
     - RO
     - 0
     - results returned by slice s, modulo 2^32
   * - 0x1000 + 0x100s + 0x14
     - PARK_COUNT
     - RO
     - 0
     - fragments parked by slice s, modulo 2^32
   * - 0x1000 + 0x100s + 0x18
     - DROP_COUNT
     - RO
     - 0
     - results of slice s with codes 5 to 8, modulo 2^32

Unused bits read 0. RESULT_COUNT and DROP_COUNT count a result as it leaves the slice. The minimum sweep rate
(SWEEP_INTERVAL = 0xFFFF) is the idle state that the power figures assume.

Resets
------

Both resets are asserted asynchronously at the pins and released synchronously inside, through two-flop synchronizers
in their own domains. In test mode the synchronizers are bypassed, so a reset pin acts at the next edge of its clock.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - every core-domain flop is reset: headers in flight and parked are lost without egress, the slice registers
       and counters return to their reset values, E returns to 0. A register read in progress returns either the
       word from before the reset or the word after the walks
   * - ``rst_core_n`` rises
     - each slice clears its table (128 cycles) and the top clears its rule tables (256 cycles); ``ingP_ready`` stays
       low and register accesses wait until both walks are done. ``ingP_ready`` rises 259 or 260 ``clk_core`` edges
       after ``rst_core_n`` rises. Every rule and every table entry is then invalid, whatever the memories held
       before the reset, so a lookup of any key misses until the key is inserted
   * - ``rst_reg_n`` low
     - the register side returns to idle with ``reg_ack`` low; an access in progress is abandoned, and a write takes
       effect only if the core side had started it. The core side, traffic and tables are unaffected
   * - both low
     - both of the above

No port accepts a transfer while the logic behind it is in reset: ``ingP_ready`` and ``egrP_valid`` are low in every
cycle in which the core's synchronized reset is asserted, which begins at most three ``clk_core`` edges after
``rst_core_n`` falls, and ``reg_ack`` is low in every cycle in which the register side's synchronized reset is
asserted. A header offered before the core reset takes hold can be accepted and then lost.

Minimum reset lengths cover both synchronizers, the slice's registered reset, one gated clock edge and the return of
the register crossing to idle on both sides:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 4 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 16 ``clk_core`` cycles

Both clocks must run during a reset. A request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises is
accepted. A header offered in the first cycle after ``rst_core_n`` rises waits for the walks.

Slice boundary
--------------

``fpr_slice`` runs on ``clk_core`` alone. ``rst_n`` is the top's synchronized core reset, which the slice registers
again at its clock root. Neither side's valid, ready or data output depends combinationally on an input from the
other side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the slice's four scan chains
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1 each
     - request handshake; a request transfers at an edge where both are high
   * - ``req_data``
     - in
     - 163
     - request, below
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - result handshake
   * - ``res_data``
     - out
     - 156
     - result, below
   * - ``csr_req``
     - in
     - 1
     - one-cycle register request pulse
   * - ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 8, 32
     - write flag, byte offset within the slice's 0x100 window, write data; valid with ``csr_req``
   * - ``csr_ack``
     - out
     - 1
     - one-cycle pulse, one to four cycles after ``csr_req``
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid with ``csr_ack``
   * - ``csr_ready``
     - out
     - 1
     - the table's clearing walk is done; low from reset until then, and high 130 cycles after ``rst_n`` rises

One register access is outstanding at a time. A request that is accepted at edge t gives its result in the slice's
output register at edge t + 3 at the earliest, which is edge 7 of the block's pipeline for a request taken at edge 4.

Request (``req_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 87:0
     - key
   * - 95:88
     - set (hash bits 7:0)
   * - 97:96
     - kind: 0 first, 1 non-first, 2 unfragmented
   * - 113:98
     - PSID (first and unfragmented; ignored for non-first)
   * - 114
     - rule usable (first and unfragmented; ignored for non-first)
   * - 116:115
     - arrival pipe
   * - 129:117
     - fragment offset
   * - 130
     - MF
   * - 162:131
     - context

Result (``res_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 87:0
     - key
   * - 103:88
     - PSID
   * - 107:104
     - result code
   * - 109:108
     - arrival pipe
   * - 122:110
     - fragment offset
   * - 123
     - MF
   * - 155:124
     - context

Table entry, 128 bits in the two halves of a bank (half 0 holds bits 63:0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 87:0
     - key
   * - 103:88
     - PSID
   * - 107:104
     - epoch at which the entry was written
   * - 109:108
     - state: 0 invalid, 1 pending, 2 resolved
   * - 110
     - rule usable
   * - 118:111
     - park-queue head slot
   * - 127:119
     - zero

Parked descriptor, 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next slot
   * - 8
     - last in its queue
   * - 10:9
     - arrival pipe
   * - 23:11
     - fragment offset
   * - 24
     - MF
   * - 56:25
     - context
   * - 63:57
     - zero
