=====================================
Flagstaff-AMF top-level design
=====================================

1 Design
========

``amf_top`` holds everything outside the slice partition. That is the west
capture and ready registers, the steer stage, the request crossbar with its
virtual output queues (VOQs), the acknowledge buffers and crossbar, the two
host-memory ports with their request buffers, the put/fence port with the
fence counters, and the register file with its bridge to ``reg_clk``. It
follows the specification, sections 3 and 4, and the interface
specification. This document records the choices that those two leave open
and the registers that keep each path of the floorplan inside one cycle. The
units are listed below.

=======================  =====================================================
Unit                     Contents
=======================  =====================================================
``amf_ingress_port``     capture register, its address copy for the region
                         check, and the ready register of one port
``amf_steer``            slice hash, region compares, mark and fence stamp
                         registers
``amf_slice_hash``       slice of a word address
``amf_request_xbar``     32 VOQs and 8 slice arbiters
``amf_voq``              VOQ of five requests, head register and ring of four
``amf_slice_arbiter``    registered round-robin grant, input-buffer credits,
                         select to the slice
``amf_round_robin``      round-robin grant of the memory-request arbiters
``amf_ack_xbar``         acknowledge buffers, pick, spine select, leave and
                         west output registers, credit pulses
``amf_hm_request``       memory-request buffers, arbiter, pick queue, east
                         output register, credit pulses
``amf_hm_response``      east input registers, routing by tag, credits, stage
                         register
``amf_put_fence``        holding register, puts, epochs, completions
``amf_fence_counter``    outstanding count of one initiator and epoch
``amf_reg_file``         registers in ``clk``, region table, flush pulse
``amf_ack_counters``     NLOCAL, NFWD and NERR
``amf_reg_bridge``       four-phase handshake on ``reg_clk``
``amf_sync``             two-flop synchronizer
``amf_reset_sync``       reset synchronizer
=======================  =====================================================

2 Latency
=========

The registers that a local hit passes in an idle design are listed below,
with the transfer at the ingress port in cycle 0.

==========  ===============================================  ======================
Cycle end   Register                                         Unit
==========  ===============================================  ======================
0           capture register                                 ``amf_ingress_port``
1           VOQ head, slice arbiter grant, mark registers    ``amf_voq``,
                                                             ``amf_slice_arbiter``,
                                                             ``amf_steer``
2           slice input buffer                               slice
3 to 5      S0, S1, S2 and the slice's send register         slice
6           spine select register, ``ack_credit`` register   ``amf_ack_xbar``
7           west output register, leave register             ``amf_ack_xbar``
==========  ===============================================  ======================

``ack<p>_valid`` is high in cycle 8. A request written into an empty VOQ at
the end of cycle 1 is its head in cycle 2, and the arbiter's grant for
cycle 2 already counts it. An acknowledge that reaches an empty buffer in
cycle 6 is a head in that cycle, so neither the VOQ nor the buffer adds a
cycle.

3 Ingress ready
===============

``ing<p>_ready`` is a register loaded with the AND over the port's VOQs of
"at most two entries used". Each VOQ holds two room registers, loaded with
the compare of the count that it will have after the edge with and without a
write, and its registered write picks one of them. Room therefore equals a
compare of the count register, and the long wires to the west edge start at
a register. The cycles that matter for a transfer in cycle t are listed
below.

======  ======================================================================
Cycle   Event
======  ======================================================================
t - 1   ready for cycle t is computed from the counts, which hold every
        transfer up to cycle t - 3
t - 1   the transfer of cycle t - 2 is in the capture register, the one of
        cycle t - 1 is on the port, neither counted
t       the transfer of cycle t itself
t + 1   the request of cycle t is written into its VOQ
======  ======================================================================

Three transfers are not yet counted when ready is computed, and all three can
go to one VOQ. Ready requires at most two used entries, so a VOQ holds at most
five, its depth. Departures only lower the count. An assertion in each VOQ
checks the bound.

4 Steering
==========

4.1 Slice and word
------------------

The steer stage computes the slice ``H(address)`` of the specification,
section 3.2, from the capture register in cycle 1, and writes the request's
opcode, initiator, tag, address and operand into the VOQ of that slice at the
end of the cycle. The VOQ does not store the lane, which is the port of the
queue. Status and epoch, the mark, follow a cycle later.

4.2 Region check
----------------

A request is registered when some valid region r has ``base_r <= address <=
limit_r``. The check reads its own copy of the captured address, so that its
32 compares a bit do not load the address that walks to the queues. Each
40-bit compare is split at bit 20. In cycle 1 the upper halves give, for each
region, whether the address lies strictly between the two upper bounds, on
the lower one, on the upper one or on both, and the lower halves give whether
they are not below the base and not above the limit. These six bits a region
end in the mark registers of the lane. In cycle 2 the status is finished from
them. It is 3 for a reserved opcode, else 2 for an unregistered address, else
0. The epoch bit of the request's initiator is read in cycle 1 and registered
with them.

The status is needed in cycle 2 in two places. The VOQ writes it into the
entry that it wrote a cycle before, and the slice arbiter puts it into a head
that was written in cycle 1 and is sent at once. The marked request then
travels through its VOQ and slice like any other.

4.3 Fence stamp
---------------

The fence counters read a second copy of the request's valid, initiator and
epoch, registered at the end of cycle 1. The copy lets the mark registers
stay near the queues and the stamp registers near the counters at the north
end.

5 Request crossbar
==================

5.1 VOQs
--------

Each VOQ holds a head register and a ring of four entries, with binary
pointers and a count of the ring. Every write goes through the ring, and a
write that finds the ring empty and the head free also loads the head in the
same cycle. A taken head reloads from the ring front. Each ring entry and the
head have their own clock gates. The write arrives late in cycle 1, so the
next ring count is picked by it from two counts made ready without it.

The mark of each entry is written a cycle after its body. A VOQ keeps the
slot written in the last cycle and whether that write also loaded the head.
In the next cycle the mark inputs are written into that slot, and into the
head register if the entry is the head or moves into it at that edge. The
head's fresh flag tells the arbiter that its mark is on the mark inputs only.

5.2 Slice arbiters
------------------

The arbiter of slice s grants one of the four VOQ heads of slice s
round-robin. The requester after the granted one has the highest priority in
the next cycle, and the priority moves only when a request is sent. A head
with a request therefore waits for at most three grants to other ports.

The grant is a register. In cycle t the arbiter computes the grant for cycle
t + 1 from the heads that the VOQs will hold then and from the credits that
it will hold then, so in cycle t + 1 the select to ``req_data`` starts at the
grant register and at the VOQ head registers. Eight copies of the grant
register each drive an eighth of the 131 bits of the select. The take of a
VOQ head is the registered grant. For a fresh head the arbiter replaces the
status and epoch with the lane's mark inputs.

The arbiter holds three credits, one for each entry of the slice's input
buffer (``SLICE_INPUT_DEPTH``). A ``req_credit`` pulse is counted at the end
of its cycle and reaches only the grant register, so no path runs from the
slice through the spine and back. A request sent in cycle x is taken from the
input buffer in cycle x + 1 at the earliest, its credit is on the port in
cycle x + 2 and is spent on a send in cycle x + 3. Three credits therefore
carry one request a cycle into one slice. With two, a slice took only two
requests every three cycles, and the hit storm fell to 3,816 a 1,000 cycles.
Assertions check that the count never passes the depth, never goes below
zero, and that a grant always names a valid head.

6 Acknowledge crossbar
======================

6.1 Buffers and credits
-----------------------

Each slice has a buffer of ``ACK_CREDITS`` (three) acknowledges in the spine.
Every word that arrives is written at the write pointer, and the head is the
arriving word while the buffer is empty and the entry at the read pointer
otherwise. When the crossbar takes a head, the read pointer moves and the
``ack_credit`` register of that slice is loaded for one cycle, also for a word
taken in its arrival cycle. The slice sends only with a credit, and a word in
flight, the words held and a credit on its way back never exceed three, which
an assertion checks with the buffer's overflow and underflow. The reserved
field is zero and is not stored.

6.2 Pick
--------

In cycle 6 every valid buffer head gets a rank, the number of valid heads
ahead of it in the current order. Heads with ranks 0 to 3 are taken and go to
the spine select registers 0 to 3. The order starts at one slice and goes
round. The first head passed over in a cycle is registered and leads the
order from the cycle after next, so a head passed over in cycle t is taken in
cycle t + 2 at the latest. When none is passed over the order stays. The
order is held as a registered matrix of "slice j is ahead of slice s" bits,
so the rank needs no rotation, and it is an adder tree over at most seven
bits.

The west output registers load from the select registers a cycle later. The
leave registers load the status, initiator and epoch at the same edge, in the
spine, and feed the fence counters and the acknowledge counters, so each
acknowledge is counted in the cycle that it leaves on its port.

6.3 Put completion
------------------

An acknowledge taken into the select register at the end of cycle F frees
its buffer entry. Its credit pulse is on ``ack_credit`` in cycle F + 1 and the
acknowledge is on ``ack<p>_valid`` in cycle F + 2, one cycle after the pulse.
A slice raises ``put_done`` at the earliest in the cycle after the last credit
pulse that it waits for, which is F + 2. The top registers ``put_done`` once
and the completion once more, so ``pf_done_valid`` is high two cycles after
``put_done``, in cycle F + 4 at the earliest. The top thus takes two cycles
from ``put_done`` to ``pf_done_valid`` against one from a credit pulse to
``ack<p>_valid``, as the specification, section 4.7, requires, and a put's
completion leaves at least two cycles after the last acknowledge that it
waits for.

7 Host-memory ports
===================

7.1 Requests
------------

Port 0 serves slices 0 to ``ceil(NUM_SLICES/2) - 1`` and port 1 the rest.
Each slice has a buffer of ``MREQ_CREDITS`` (three) memory requests in the
spine, and a ``mreq_credit`` register that pulses for each word taken from
it. Each port has a round-robin arbiter over its buffers' heads, a pick queue
of two entries in the spine and the east output register. A head is taken
only while the pick queue held at most one word at the start of the cycle, so
the take and the credit depend on no signal from the east strip. The output
register advances when it is empty or ``hm<k>_req_ready`` is high, so valid
and data stay stable until the transfer. Its valid and data sit behind one
clock gate, so the late ready reaches only that gate and the queue's read
pointer. One request a cycle passes while ready stays high. The tag is the
slice number in bits 7:5 and the pending entry in bits 4:0.

A word on ``mreq_valid`` in cycle m is in its buffer in cycle m + 1, in the
pick queue in cycle m + 2 and on ``hm<k>_req_valid`` in cycle m + 3 at the
earliest.

7.2 Responses
-------------

Two east input registers take the port's data with nothing in front of them,
and form a queue of two with a flag for each entry. ``hm<k>_rsp_ready`` is a
register that is high while an entry stays free after the edge even if a
response arrives. The head goes to the slice that its tag names when that
slice has a credit of its response queue. The port holds four credits per
slice and spends one as the head leaves. The response then waits one cycle
in a stage register in the spine, which drives ``rsp_valid`` and ``rsp_data``
of the port's slices, because the east strip is too far from the slices'
pins for the decode and the wire in one cycle. A head without a credit holds
back the responses behind it on its port.

8 Put/fence port
================

8.1 Holding register
--------------------

``pf_ready`` is a register that is high while the holding register stays
empty after the edge. A word in the holding register starts when its
resource is free. The resources are listed below.

===============  ====================  =======================================
Type             Waits for             Start
===============  ====================  =======================================
put              the previous put      ``put_valid`` pulse to slice H(address)
fence            the previous fence    epoch flip, ``gen_switch`` pulse to
                 of its initiator      every slice
reserved         the previous          completion queued at once
                 reserved completion
===============  ====================  =======================================

A word that waits holds the port, so puts and fences start in the order of
their transfers.

8.2 Epochs
----------

Each initiator has an epoch bit, and each request carries the epoch in which
it was steered. A fence transferred in cycle f is in the holding register in
cycle f + 1 and, if its initiator has no fence outstanding, flips the epoch at
the end of that cycle. A request accepted in cycle f is steered in cycle
f + 1 and still takes the old epoch. A request accepted in cycle f + 1 is
steered in cycle f + 2 and takes the new one. The fence therefore covers
exactly the requests of its initiator accepted in its own cycle or earlier. A
fence that waits behind an earlier fence of its initiator flips the epoch
when it starts, and so also covers the requests accepted while it waited, as
the interface specification, section 4.3, allows. No other wait delays a
fence's start.

8.3 Fence counters
------------------

Each initiator has two counters, one for each epoch. The stamp registers of
the steer stage and the leave registers of the acknowledge crossbar stand
away from the counters. Each counter therefore sums the stamps of its
initiator and epoch, up to four, less the leaves, up to four, into a change
register, and adds the change to the count a cycle later. The cycles for a
fence whose epoch flips at the end of cycle g are listed below.

=========  =====================================================================
Cycle      Event
=========  =====================================================================
g          the last request with the old epoch is stamped
g + 1      its stamp is in the change register, ``fence_busy`` is high
g + 2      its stamp is in the count
g + 3      the fence is armed and reads the count of the old epoch
=========  =====================================================================

No request with the old epoch is stamped after cycle g, so from cycle g + 3
the count holds every request that the fence covers and only falls. A fence
never reads a zero count while a stamp of a request that it covers is still
on its way. A request's leave reaches the change register at the end of
cycle 8 at the earliest, six cycles after its stamp, so no count goes below
zero. The last covered acknowledge leaves the select register at the end of
cycle z - 1 and is on ``ack<p>_valid`` in cycle z. Its leave is in the count
from cycle z + 2, the completion is picked then at the earliest, and
``pf_done_valid`` is high in cycle z + 3 at the earliest.

The counters are 10 bits wide. A request counts from its stamp until its
leave reaches the count. The places where it can be are listed below, with
eight slices.

=================================  ============
Place                              Requests
=================================  ============
VOQs, 32 of five entries           160
slice input buffers, 8 of two      16
slice stages S0 to S2              24
pending tables, 8 of 32 entries    256
slice acknowledge queues, 8 of 8   64
slice send registers               8
spine acknowledge buffers, 8 of 3  24
select and leave registers         8
Total                              560
=================================  ============

The total is below 1,023, and assertions check every count for overflow and
underflow.

8.4 Completions
---------------

One completion leaves a cycle, in the order put, reserved, then fences by
initiator number. A source refills at most every other cycle, because the
port accepts at most one word every other cycle, so the fixed order starves
none. A ``put_done`` pulse in cycle d is registered at the end of d, picked
in cycle d + 1 and leaves on ``pf_done_valid`` in cycle d + 2.

9 Registers
===========

9.1 Bridge
----------

The bridge on ``reg_clk`` keeps its state in two flip-flops, the request
level and ``reg_ack``. The states are listed below.

============  =========  ======  ==============================================
State         Request    Ack     Leaves when
============  =========  ======  ==============================================
idle          0          0       ``reg_req`` is high and the synchronized done
                                 is low, capturing address, write and data
requested     1          0       the synchronized done is high, capturing the
                                 read data
acknowledged  1          1       ``reg_req`` is low, lowering both
============  =========  ======  ==============================================

The request level crosses to ``clk`` through a synchronizer. In the first
cycle of the synchronized request the core copies address, write and data
into its own clock, and it serves the access from the copy in the next
cycle, when done rises. Only wires therefore cross between the clocks, and
each is stable for at least a cycle of the reading clock before it is used.
Done crosses back through a synchronizer.

A flip-flop in the core marks the access as served. It has no core reset and
is cleared only when the synchronized request falls, so an access that the
core served before a core reset is never served again, and the read data
register, which only the serving cycle loads, holds through the reset. Done is
cleared by the core reset and rises again from the served flag once the core
leaves it, so an access that was served but not yet acknowledged gets its
``reg_ack`` then. An access still requested but not yet served is copied and
served on the reset state once the core leaves reset.

Done takes two ``reg_clk`` cycles to cross. A core reset that starts in those
two cycles after the core served an access does not stop that access's
``reg_ack``, which can then rise while the core is in reset, with the result
of the access served before the reset. A register reset returns the bridge to
idle, and the next access waits until the core has dropped done for the
abandoned one. Between two accesses the request is low for at least a
``reg_clk`` cycle (12 cycles of ``clk``), so the core always sees it fall and
clears the served flag, even while a core reset holds done low.

9.2 Register file
-----------------

Each 32-bit field of the region table has its own clock gate, opened by a
write to it and by the core reset, which clears the table. A write to FLUSH,
or to any register of a region that is valid before the write, loads the
``flush`` pulse register. A GENTH of 0 reaches the slices as 1. NLOCAL, NFWD
and NERR add the acknowledges in the leave registers by status, through a
register of each cycle's sums.

10 Assertions
=============

The assertions in the RTL are listed below. They carry no action and are
ignored by synthesis.

=======================  ================================  =======================
Unit                     Assertion                         Checks
=======================  ================================  =======================
``amf_voq``              ``no_overflow``                   no write to a full VOQ
                                                           without a take
``amf_voq``              ``no_underflow``                  no take of an empty VOQ
``amf_voq``              ``ring_behind_head``              an empty head has an
                                                           empty ring
``amf_slice_arbiter``    ``no_credit_overflow``            no more than two input
                                                           buffer credits
``amf_slice_arbiter``    ``no_credit_underflow``           no send without a credit
``amf_slice_arbiter``    ``grant_of_head``                 a grant names a valid
                                                           head
``amf_ack_xbar``         ``no_buffer_overflow``            no word into a full
                                                           buffer
``amf_ack_xbar``         ``no_credit_overflow``            word in flight, held
                                                           words and credit pulse
                                                           at most three
``amf_ack_xbar``         ``no_buffer_underflow``           no take of an empty
                                                           buffer
``amf_hm_request``       ``no_buffer_overflow``            no word into a full
                                                           buffer without a take
``amf_hm_request``       ``no_credit_overflow``            word in flight, held
                                                           words and credit pulse
                                                           at most three
``amf_hm_request``       ``no_buffer_underflow``           no take of an empty
                                                           buffer
``amf_hm_request``       ``no_queue_overflow``             no pick into a full
                                                           pick queue
``amf_hm_response``      ``no_credit_overflow``            no more than four
                                                           response queue credits
``amf_hm_response``      ``no_response_without_credit``    no response to a slice
                                                           without a credit
``amf_hm_response``      ``no_response_overflow``          no response accepted
                                                           into a held entry
``amf_hm_response``      ``tag_in_port``                   a response's tag names
                                                           a slice of its port
``amf_fence_counter``    ``no_overflow``                   the count stays below
                                                           1,024
``amf_fence_counter``    ``no_underflow``                  no change takes the
                                                           count below zero
``amf_put_fence``        ``put_done_expected``             ``put_done`` only for
                                                           an outstanding put
=======================  ================================  =======================

11 Clock gating, scan and resets
================================

Clock gates use the wrapper ``amf_clock_gate`` with ``test_mode`` on the test
enable. They gate the VOQ heads, ring entries and marks, the acknowledge and
memory-request buffer entries, the spine select and west output data
registers, the pick queue, the east output and input registers, the response
stage register, the put address, the fence tags, the holding register, the
region table, the core's access copy and read data register and the bridge's
capture registers.

Slice s's scan chain c belongs to top chain (4s + c) mod 16, save that the
two that would fall on chain 15, the ``reg_clk`` chain, go to chains 13 (west
slices) and 14 (east). On each top chain the slices' chains come first, in
the order of slice and then chain: the first takes ``scan_in`` of its top
chain and each further one the ``scan_out`` of the one before it, in the RTL
and in the layout alike. The top's own flip-flops follow, stitched by the
flow, which also drives the top's ``scan_out``; the RTL ties it to 0.

The flow first stitches the top's flip-flops by location, and once the clock
tree is built it orders each chain's body by the leaf of the tree that
clocks each flip-flop, leaves in the order of a walk down the tree. A chain
keeps its flip-flops, its head next to ``scan_in`` and its tail next to
``scan_out``. Neighbours in a chain then share their clock path up to the
leaf, so a shift needs hold buffers only where a chain passes to another
leaf. In run r13 this cut such steps from 25,051 to 4,006 and the hold
buffers of the tree stage from 22,775 to 6,943.

``rst_n`` and ``reg_rst_n`` pass through one reset synchronizer each, whose
two flip-flops are the only ones with an asynchronous reset. Every other
flip-flop has a synchronous reset or, for pure data, none. The slices take the
synchronized core reset. Every ready and valid output of ``clk`` is low from
the first edge with ``rst_n`` low until two cycles after it rises.
