=======================================
Flagstaff-AMF slice micro-architecture
=======================================

1 Design
========

The slice ``amf_slice`` takes one operation each cycle into a pipeline of
three stages, S0 to S2, as laid down in the specification, sections 4.3 to
4.7.
This document records the choices that the specification leaves open. The
units of the slice are listed below.

========================  ====================================================
Unit                      Contents
========================  ====================================================
``amf_slice``             boundary registers, put register, queues, wiring
``amf_slice_input``       input buffer of three requests with their summary
                          indices
``amf_slice_select``      S0 arbitration, admission credits, write window
``amf_slice_pipe``        S0 address selection, S1 and S2 registers, S1 test,
                          S2 decisions
``amf_slice_bloom``       two generations of the Bloom summary
``amf_bloom_hash``        the two summary indices of a word
``amf_slice_cache``       tag and data macros, valid and pseudo-LRU flip-flops,
                          tag compare, way choice
``amf_slice_pending``     pending table, payload register files, allocation,
                          put completion
``amf_slice_queue``       queue with a registered head, used three times
``amf_slice_send_queue``  queue with a send register and send credits, used
                          twice
========================  ====================================================

2 Pipeline
==========

2.1 Stages
----------

S0 picks an operation from the heads of the response queue, the replay queue,
the put register and the input buffer, in that order of priority. It drives the
macro addresses and enables and the read port of the payload register files.
S1 compares the four tags, selects the hit way, tests the operand bits and
picks the way that a fill would write. S2 matches the pending table, decides,
and writes the table, the valid and pseudo-LRU flip-flops, the macros, the
summary and the queues. A request that reaches the input buffer head at the
end of cycle 2 is in S0 in cycle 3, S1 in 4 and S2 in 5. S2 loads its
acknowledge straight into the send register when the acknowledge queue is
empty and a send credit is there, so ``ack_valid`` is high in cycle 6.

2.2 Read-to-write window
------------------------

A response or a put that enters S0 opens a window over the next two cycles.
In the window no response, replay, put or normal request enters S0, because
each of them may read the macros. A request that the spine has already marked
with status 2 or 3 reads nothing and may enter. A fill therefore writes the
macros in a cycle that carries no read, and the operation after it reads the
written tags and data.

The tag macro holds four tags in one word and has no write mask. A fill
rewrites the whole word from the tag macro's read data, which still holds the
fill's own read because the window keeps the macro idle between the read and
the write. The macro address follows S2 whenever a response is in S2, since
no read can happen in that cycle.

2.3 Replays
-----------

A replay reads the tags and data without a summary lookup. It follows the
fill of its word, so the lookup would almost always be positive, and the
cached word is correct whether or not the summary holds it.

2.4 Boundary and timing
-----------------------

``ack_credit`` and ``mreq_credit`` come from registers in the spine. They
change only the send credit counters and the acknowledge counters of put
completion, so no path runs from them into the queues, the admission or S0.
``ack_valid``, ``ack_data``, ``mreq_valid`` and ``mreq_data`` come straight
from the send registers, so no path runs from the slice's logic to the spine
within a cycle. The S0 macro address takes the set
index of the response head and of the replay head from two 8-bit reads of the
pending table, so the full 40-bit read, which goes to the S1 register only,
stays off the macro path.

3 Admission
===========

Three admission credit counters hold the free slots of a resource less the
worst-case needs of the operations admitted but not yet through S2. An
operation enters S0 only while each credit it needs is above zero, and it
takes one from each. A response or replay that cannot enter does not stop a
lower-priority operation whose credits are there. The counters are listed
below.

==============  =====  ==================================  ==========================================
Credit          Reset  Taken at admission by               Returned by
==============  =====  ==================================  ==========================================
Entry           32     a normal request                    a freed entry, or a request answered
                                                           locally
Memory request  4      a normal request, a replay          a word that leaves the memory-request
                                                           queue, or an operation that sent no
                                                           memory request, a cycle later
Acknowledge     8      a response, a replay, any request   a word that leaves the acknowledge
                                                           queue, or a request or replay that sent
                                                           no acknowledge
==============  =====  ==================================  ==========================================

The memory-request and acknowledge credits start at the depth of their
queues. The send register behind each queue needs no slot, because it holds a
word for one cycle only. A word that leaves a queue returns its slot in the
same cycle, since the send queue decides the leave from flip-flops. The unused
memory-request slot follows the S2 match and returns a cycle late, which only
makes that counter cautious. Each counter also feeds a registered flag that
tells whether it is above zero after the cycle, so S0 reads no adder.

A request answered locally returns its entry and acknowledge slots three
cycles after its admission and its memory-request slot four cycles after.
The counters of 32, 4 and 8 therefore let such a request enter S0 in every
cycle of a hit storm, as long as the spine returns an acknowledge credit in
every cycle.

4 Queues
========

4.1 Queues with a head
----------------------

The input buffer, the response queue and the replay queue each have a
registered head and a ring of entries behind it. Each ring entry has its own
clock gate. Every push writes the ring, and one that finds the ring empty and
the head free also loads the head in the same cycle. Lap bits on the two
pointers tell a full ring from an empty one, so a push moves only the write
pointer and a load of the head only the read pointer. The queues are listed
below.

==================  =====  ==========================================
Queue               Depth  Entries
==================  =====  ==========================================
Input buffer        3      slice request and its two summary indices
Response            4      slice response
Replay              32     pending entry to replay
==================  =====  ==========================================

The depth counts the head as one of the entries. The replay queue holds the
whole pending table, because an entry is queued at most once while it waits.

4.2 Send queues
---------------

The acknowledge and memory-request queues send to buffers of three entries
in the spine. Each is a ring of entries followed by a send register and a
counter of send credits. A word leaves the ring for the send register only
while the counter is above zero. The send register holds the word for one
cycle, so the valid output is high for exactly one cycle for each word sent.
The counter starts at three, loses one for each word that leaves and gains
one for each credit pulse. A pulse in the cycle of a leave cancels it. A
pulse is counted at the end of its cycle and is spent from the next cycle on,
so the credit input reaches only the counter. The queues are listed below.

==============  =====  ======  =======  ============================================
Queue           Depth  Bypass  Credits  Entries
==============  =====  ======  =======  ============================================
Acknowledge     8      yes     3        slice acknowledge without the reserved field
Memory request  4      no      3        slice memory request
==============  =====  ======  =======  ============================================

The depth counts the ring only. Every push writes the ring, and one that finds
the ring empty and a credit there also loads the send register in the same
cycle if the queue has the bypass. The acknowledge push comes from S2
flip-flops, so a local hit is sent at the end of its S2 cycle. The
memory-request push follows the S2 match, so it goes through the ring and is
sent a cycle later at the earliest. A miss whose request reaches the input
buffer at the end of cycle 2 thus has ``mreq_valid`` high in cycle 7.

Three credits let a channel send in every cycle when the spine frees an entry
in the cycle that the word arrives and returns the credit from a register. A
word sent at the end of cycle t is in the spine in cycle t+1, and its credit
is on the port in cycle t+2 and is spent at the end of cycle t+3. The sends at
the ends of t+1 and t+2 use the other two credits.

The send registers are reset, so the outputs hold defined values from reset
on. The ports of the two channels are listed below.

===============  ===  ======================  ================================================
Port             Dir  Driven by               Meaning
===============  ===  ======================  ================================================
``ack_valid``    out  send register           an acknowledge is sent in this cycle
``ack_data``     out  send register           the acknowledge, reserved field zero
``ack_credit``   in   spine register          one acknowledge buffer entry was freed
``mreq_valid``   out  send register           a memory request is sent in this cycle
``mreq_data``    out  send register           the memory request
``mreq_credit``  in   spine register          one memory-request buffer entry was freed
===============  ===  ======================  ================================================

5 Bloom summary
===============

5.1 Organization
----------------

Each generation has 1,024 flip-flops in two halves of 512. Index A addresses
the first half and index B the second, so a lookup or an insert touches one
bit in each half. A lookup is positive when both bits are set in either
generation. The indices of a request are computed as it enters the input
buffer, and those of a fill in S1.

5.2 Hash functions
------------------

Both indices are 9 bits wide and are sums modulo 2 of pieces of the 40-bit
word address, as listed below. Every address bit enters each index once, and
words that differ only in the low nine bits differ in both indices.

=======  =======================================================================
Index    Pieces, most significant bit first
=======  =======================================================================
A        a[8:0], a[17:9], a[26:18], a[35:27], and a[39:36] in the low four bits
B        a[8:0] bit-reversed, {a[12:9], a[17:13]}, {a[19:18], a[26:20]},
         {a[33:27], a[35:34]}, and a[39:36] in the high four bits
=======  =======================================================================

5.3 Generations
---------------

A fill inserts its word into the current generation. A counter counts the
inserts of the current generation. When a fence arrives, or an insert switches
the generation, the older generation is cleared in one cycle and becomes the
current one, and the count restarts. An insert switches the generation when
it brings the count to ``gen_threshold`` or above, so after GENTH is lowered
to or below the count the next insert switches. A threshold of 0 acts as 1.
An insert in the cycle of a switch still lands in the old current generation,
which is not the one cleared. A flush clears both generations and the count.
``gen_switch``, ``flush`` and ``gen_threshold`` are registered at the slice
boundary and act a cycle after they arrive. Each group of 32 summary bits has
its own clock gate, opened by a clear or by an insert into the group.

6 Cache
=======

The valid bits and the three pseudo-LRU bits of each set are flip-flops
behind one clock gate for each set. Reset and flush clear both. The
pseudo-LRU state is a tree, in which bit 0 picks the half of the set and bits
1 and 2 the way within it. An access points the bits on its path away from the
way it used. Hits of requests and replays and every fill update it.

A fill writes the way that already holds its word, else the first invalid
way, else the way that the pseudo-LRU bits point to. It writes the response's
old word ORed with the request's mask, sets the valid bit, inserts the word
into the summary and updates the pseudo-LRU bits. A response with an error
status, or whose entry a put has marked, writes nothing. A put clears the valid
bit of the way that holds its word.

7 Pending table
===============

7.1 Entries
-----------

The table has 32 entries in flip-flops, each with two clock gates, one for
the address and one for the state. The payload of each entry (opcode, lane,
initiator, request tag, epoch and operand, 89 bits) is held in two 32 x 46
register files, written when the entry is allocated and read when its
response or replay enters S0. The fields in flip-flops are listed below.

============  ====  ===========================================================
Field         Bits  Meaning
============  ====  ===========================================================
busy          1     the entry is allocated
forwarded     1     a memory request of the entry is outstanding, else it waits
tail          1     the newest entry of its word
has_next      1     a waiter is linked behind the entry
next          5     the waiter behind the entry
marked        1     a put has marked the entry, so its response does not fill
address       40    word address, matched by every request and put in S2
============  ====  ===========================================================

7.2 Chains and replays
----------------------

Every busy entry of a word belongs to one chain, from the oldest entry to the
one with the tail flag. Only the oldest can be forwarded. A request that does
not qualify and matches the tail of its word takes a free entry as a waiter,
links it behind the tail and makes it the tail. Any other request that does
not qualify takes an entry as forwarded and tail, and sends a memory request.

When a response frees its entry, or a replay is answered locally and frees
its entry, the next waiter is pushed into the replay queue. A replay answered
locally is acknowledged with status 0. A replay that does not qualify becomes
forwarded and sends its memory request, and the waiters behind it stay linked.
A response with an error status is acknowledged with status 3 and old value
0, does not fill, frees its entry and replays its next waiter, which is then
answered or forwarded as if it had just arrived.

7.3 Allocation
--------------

The entry for the next allocation is picked a cycle ahead, as the lowest free
entry other than the one that may be taken in the current cycle. An
allocation therefore only uses a registered choice, and the request in the
next cycle sees it. The entry credit ensures that a choice is ready whenever a
request needs one.

7.4 Puts
--------

The put register holds one put until S0 takes it. In S2 the put clears the
valid bit of its word and marks every forwarded entry of its word. Waiting
entries are not marked, because their memory requests leave after the put's
write is visible to host memory.

Once no entry is marked, the put also waits for every acknowledge that the
slice holds, so that its completion cannot overtake the acknowledge of a
request that it covers. The registers of put completion are listed below.

=================  ====  ==========================================================
Register           Bits  Meaning
=================  ====  ==========================================================
``put_waiting_q``  1     set by the put's S2, cleared once no entry is marked
``acks_held_q``    4     acknowledges pushed by S2 whose credit has not come back,
                         0 to 11
``put_acks_q``     4     credits that the put still waits for
``put_done_q``     1     drives ``put_done``
=================  ====  ==========================================================

The held count gains one for each acknowledge that S2 pushes and loses one
for each ``ack_credit`` pulse. It therefore covers the acknowledge queue, the
send register and the spine's buffer. The end of the marks is seen one cycle
after the S2 that frees the last marked entry, or one cycle after the put's
own S2 if it marked none. In that cycle the held count includes the
acknowledge that the freeing S2 pushed and none pushed later. The put copies
it into its own counter, less a credit pulse of the same cycle, and the
counter loses one for each later pulse. Acknowledges leave the queue and the
spine's buffer in order, so once these credits are back, every acknowledge
that the put covers has left the spine's buffer.

``put_done`` is raised for one cycle in the cycle after the copy when the
copied count is zero, else in the cycle after the pulse that brings the
counter to zero. With no acknowledge held, that is two cycles after the S2
that frees the last marked entry, or two cycles after the put's own S2. The
top takes longer from ``put_done`` to ``pf_done_valid`` than from a freed
buffer entry to ``ack<p>_valid``, as the specification, section 4.7, states,
so the put's completion leaves after those acknowledges.

8 Reset and clock gating
========================

``rst_n`` is registered once at the boundary, and every other flip-flop has a
synchronous reset or none. Flip-flops without reset hold data whose use is
qualified by a flip-flop that has one, and no macro word is read before it is
written. Clock gates are the kit's integrated gate behind ``amf_clock_gate``,
with the test enable on ``test_mode``. They gate the S1 and S2 data registers,
the queue heads, send registers and ring entries, the put address, the summary
groups, the cache sets and the pending entries.

9 Assertions
============

The slice carries concurrent assertions that stand in for the bench's
overflow checks. They are listed below.

==========================  ===========================================================
Assertion                   Checks
==========================  ===========================================================
``queue_overflow``          no push into a full ring whose front entry stays
``queue_underflow``         no take of an empty head
``send_credit_overflow``    no credit pulse while a send credit counter is full and no
                            word leaves
``send_credit_underflow``   no word leaves while its send credit counter is zero
``entry_credit_range``      the entry admission credit stays within 0 to 32
``mreq_credit_range``       the memory-request admission credit stays within 0 to 4
``ack_credit_range``        the acknowledge admission credit stays within 0 to 8
``pending_overflow``        no allocation without a free entry ready
``pending_underflow``       no response or replay acts on a free entry
``pending_one_tail``        at most one entry of a word is its tail
``pending_second_put``      no put marks entries while another put waits
``ack_held_underflow``      no acknowledge credit while the slice holds no acknowledge
``put_ack_underflow``       the put waits for no more credits than the slice holds
                            acknowledges, so its counter has not wrapped below zero
``second_put``              no put arrives while one waits for S0
``cache_port_conflict``     no macro read in the cycle of a macro write
``cache_write_slot``        a fill writes only while a response is in S2
``replay_behind_response``  no replay is taken while a response waits
``one_way_hit``             at most one way holds a word
==========================  ===========================================================
