==========================================
Flagstaff-AMF remote atomic filter
==========================================

1 Overview
==========

Flagstaff-AMF is the remote atomic filter of the NIC. It takes remote
test-and-set (TAS) and fetch-or (FOR) requests on registered visited-bitmap
regions from the packet engine, answers a request locally when its bits are
already set in a cached copy of the word, and forwards every other request to
host memory. It is built in ASAP7 at 1.2 GHz as one top level, ``amf_top``,
around ``NUM_SLICES`` copies of one hardened partition, ``amf_slice``.
``NUM_SLICES`` is 8.

What is seen at the ports and registers is specified in the interface
specification. This document gives the internal
organisation, the partition interface, the floorplan, the clocking and the
budgets that follow from them.

2 Levels, clocks and modes
==========================

The levels, clocks, resets and modes are listed below.

========================  ===============  ==================================================
Item                      Name             Value
========================  ===============  ==================================================
Top level                 ``amf_top``      crossbars, host-memory ports, acknowledge ports,
                                           put/fence port, fence counters, registers
Partition                 ``amf_slice``    one slice, hardened once, placed ``NUM_SLICES`` times
Core clock                ``clk``          833 ps at SS 0.63 V 100 C, 25 ps setup and 8 ps
                                           hold uncertainty
Register clock            ``reg_clk``      10 ns, asynchronous to ``clk``
Core reset                ``rst_n``        active low, asynchronous at the pin, synchronized
                                           to ``clk`` in ``amf_top``
Register reset            ``reg_rst_n``    active low, asynchronous at the pin, synchronized
                                           to ``reg_clk``
Functional mode           ``func``         ``test_mode`` = 0, ``scan_en`` = 0
Scan shift mode           ``shift``        ``clk`` and ``reg_clk`` at 10 ns, ``test_mode`` = 1,
                                           ``scan_en`` = 1
========================  ===============  ==================================================

ASAP7 scan flip-flops have no asynchronous reset. Every flip-flop outside the
two reset synchronizers therefore has a synchronous reset or none. The slice
receives the synchronized core reset and registers it once at its boundary,
so a slice leaves reset one cycle after the top logic.

3 Request flow
==============

3.1 Pipeline and latency
------------------------

A request is captured at the west edge, steered in the spine by an address
hash to slice ``H(address)``, waits in a virtual output queue (VOQ) of its
ingress port, and enters the slice when the slice's round-robin arbiter picks
it. The local-hit latency is counted from the cycle of the ingress transfer
(cycle 0) to the cycle in which ``ack<p>_valid`` is high. The registers at the
end of each cycle are listed below.

=========  ==================================================================
Cycle end  Register
=========  ==================================================================
0          west capture (loads every cycle, no enable)
1          spine steer: slice hash, region check, epoch stamp, VOQ write
2          slice input buffer head, after the slice arbiter of the spine
3          S0: arbitration, Bloom lookup, macros latch their address
4          S1: tag compare, way select, operand test
5          S2: pending-table match, qualification, allocation, acknowledge
           queue head
6          spine acknowledge select
7          west acknowledge output, ``ack<p>_valid`` high in cycle 8
=========  ==================================================================

3.2 Slice hash
--------------

The slice of a word address ``a`` is

``H(a) = (a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32]) mod NUM_SLICES``

With eight slices this is ``a[2:0] ^ a[10:8] ^ a[18:16] ^ a[26:24] ^
a[34:32]``, so the eight words that share a set index within an aligned block
of 2,048 words fall into eight different slices.

3.3 Crossbars
-------------

Each ingress port has one VOQ of five entries for each slice. ``ing<p>_ready``
is a register that is high only while every VOQ of port p has at least three
free entries, because up to three accepted requests of that port are not yet
counted when it is computed. The slice arbiter of slice s picks one VOQ head
each cycle, round-robin over the ports, while the spine holds a credit of the
slice's input buffer.

Each slice has an acknowledge queue whose head is visible to the spine. The
acknowledge crossbar picks up to four heads each cycle with a rotating
priority, takes them, and sends them to the four acknowledge ports through
the spine select register and the west output register.

Host-memory port 0 serves slices 0 to ``ceil(NUM_SLICES/2) - 1`` (the west
column) and port 1 the rest. Each port has a round-robin arbiter over the
memory-request queue heads of its slices. Responses return to the slice that
the tag names.

4 Slice partition
=================

4.1 Slice ports
---------------

``amf_slice`` has no parameters, so every copy is the same hardened block. Its
ports are listed below. Every output is driven from a register unless the
table says otherwise. The request word and the acknowledge word are defined in
section 4.2.

======================  =====  =====  ===================================================
Port                    Dir    Bits   Use
======================  =====  =====  ===================================================
``clk``                 in     1      core clock
``rst_n``               in     1      synchronized core reset, registered once inside
``test_mode``           in     1      test enable of the clock gates
``scan_en``             in     1      scan enable
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs (0 in RTL, stitched by the flow)
``req_valid``           in     1      request into the input buffer
``req_data``            in     131    slice request word
``req_credit``          out    1      one entry left the input buffer
``rsp_valid``           in     1      host-memory response for this slice
``rsp_data``            in     71     entry 5, status 2, old word 64
``rsp_credit``          out    1      one entry left the response queue
``put_valid``           in     1      put for this slice, at most one outstanding
``put_addr``            in     40     word address of the put
``put_done``            out    1      the put has invalidated and drained
``gen_switch``          in     1      fence: switch the Bloom generation
``flush``               in     1      region rewrite: clear valid bits and Bloom summary
``gen_threshold``       in     10     inserts before a generation switches
``ack_valid``           out    1      an acknowledge is sent in this cycle
``ack_data``            out    89     epoch 1, acknowledge word without its reserved field 88
``ack_credit``          in     1      the spine freed one acknowledge buffer entry
``mreq_valid``          out    1      a memory request is sent in this cycle
``mreq_data``           out    111    opcode 2, entry 5, word address 40, mask 64
``mreq_credit``         in     1      the spine freed one memory-request buffer entry
======================  =====  =====  ===================================================

Every channel between the spine and a slice is credit based, so no
combinational path runs from a slice through the spine and back. The input
buffer holds three requests and the response queue four. The spine holds one
credit for each entry and gets one back for each pulse of ``req_credit`` or
``rsp_credit``. In the other direction the spine has a buffer of three
acknowledges and one of three memory requests for each slice. The slice holds
their credits, sends only with a credit, and gets one back for each pulse of
``ack_credit`` or ``mreq_credit``. ``gen_switch``, ``flush`` and ``put_valid``
are one-cycle pulses from registers of the top.

4.2 Internal words
------------------

The slice request word carries the ingress request with the fields that the
spine adds. Fields are listed from the most significant bit.

=======================  ===========================================================
Word                     Fields, most significant first
=======================  ===========================================================
Slice request (131)      status 2 (0 normal, 2 unregistered, 3 error), lane 2, epoch 1,
                         opcode 2, initiator 4, request tag 16, word address 40,
                         operand 64
Slice acknowledge (97)   epoch 1, then the acknowledge word of the interface
                         specification (96)
Slice memory request     opcode 2, pending entry 5, word address 40, mask 64
(111)
Slice response (71)      pending entry 5, status 2, old word 64
Pending payload (89)     opcode 2, lane 2, initiator 4, request tag 16, epoch 1,
                         operand 64, held in two 32x46 register files
=======================  ===========================================================

The mask of a memory request is the operand for a FOR and ``1 << operand[5:0]``
for a TAS. The spine adds the slice number to the entry number to form the
8-bit host-memory tag.

4.3 Pipeline
------------

The slice takes one operation each cycle into S0. Operations are responses
(fills), replays of waiting requests, puts and requests. S0 picks the first
eligible one in the order responses, replays, puts, requests. Fences and
flushes act on the Bloom summary and the valid bits directly and take no
pipeline slot.

========  ==================================================================
Stage     Work
========  ==================================================================
S0        arbitration, Bloom lookup in both generations with hash indices
          computed when the request enters the input buffer, tag and data
          macros latch their address on a positive result
S1        tag compare in four ways against the valid flops, way select, test
          of the operand bits in the selected word
S2        32-way pending-table address match, hit qualification, allocation,
          acknowledge or memory request, fill and put writes
========  ==================================================================

A request is acknowledged locally when it hits and its bits are all set in the
cached word, whatever the pending table holds. A request that does not
qualify and matches a pending entry takes an entry as a waiter behind the
newest entry of its word. It is replayed through S0 after that entry's
response. Any other request is forwarded and takes an entry. A replay never
waits again: it is answered locally if it hits with its bits set, and is
otherwise forwarded and keeps its entry. Ready replays of different words may
go in any order. A slice therefore has at most one forwarded request for each
word, and never relies on host memory's order of responses to one word. The match,
qualification and allocation close in one cycle, so the request in the next
cycle sees each allocation.

4.4 Admission
-------------

An operation enters S0 only while, for each resource, the free room is at
least the worst-case needs of the operations already in S0 to S2 plus its own
needs. Room freed in the same cycle is not counted. The needs are listed
below.

===========================  ===============  ===============  ===========
Operation                    Pending entry    Memory request   Acknowledge
===========================  ===============  ===============  ===========
Request                      1                1                1
Request marked unregistered  0                0                1
or error
Replay                       0                1                1
Response                     0                0                1
Put                          0                0                0
===========================  ===============  ===============  ===========

An operation whose needs are not met does not block a later one in the
priority order whose needs are, so a replay that waits for a memory-request
slot never holds back a response. A full pending table stalls new requests
and always drains.

4.5 Cache and read-to-write window
----------------------------------

Each set holds four ways of a 32-bit tag (word address bits 39:8) in the tag
macro. The set index is word address bits 7:0. The 1,024 valid bits and the
pseudo-LRU state are flip-flops with a synchronous reset. The tag and data
macros are single-port. A fill reads the tags in S0 and writes tag and data in
S2. A put reads the tags in S0 and clears a valid bit in S2. A response or put
that enters S0 opens a window over the next two cycles, in which only requests
already marked unregistered or error enter S0. The slot of the write therefore
carries no read, and the next operation reads the written tags and data.
Every response opens the window, also one with an error status or a marked
entry.

A fill writes the response's old word ORed with the request's mask, because
that is the word in memory after the request. A fill whose entry a put has
marked, or whose response carries an error status, writes nothing.

A fill takes the way that already holds its word, else the lowest-numbered
invalid way, else the victim of the set's tree pseudo-LRU state. The state
has three bits. Bit 0 names the half of the set that holds the victim, bit 1
the victim in ways 0 and 1, and bit 2 the victim in ways 2 and 3. A fill or a
hit of a request or replay in way w sets bit 0 to the inverse of w[1], and
sets bit 2 (if w[1] is 1) or bit 1 (if w[1] is 0) to the inverse of w[0]. A
core reset or a flush clears the state to 0.

4.6 Bloom summary
-----------------

The summary has two generations of 1,024 bits and two hash functions. Each
hash function indexes its own 512-bit half of a generation. A lookup is
positive when both indices are set in either generation. A fill that writes
the cache inserts its word into the current generation. A flush does not
cancel a fill already in flight. When a fence arrives, or an insert switches
the generation, the older generation is cleared and becomes the current one.
An insert switches the generation when it brings the count of inserts into
the current generation to ``gen_threshold`` (512 after reset) or above, so
after GENTH is lowered to or below the count the next insert switches.
Generation 0 is current
after a reset or a flush. A word inserted into the current generation
therefore stays positive until the second switch after its insert. A word whose lookup is
negative is treated as a miss, and its response refills it in place.

4.7 Puts
--------

A put reads the tags, clears the valid bit of a matching way, and marks every
forwarded pending entry of its word so that its response does not fill.
Waiters are not marked, because their memory requests leave after the put's
write is visible. Once every marked entry has been freed, the put waits until
every acknowledge that the slice held at that moment has left the spine's
acknowledge buffer, and then raises ``put_done``. The top takes longer from
``put_done`` to ``pf_done_valid`` than from a freed acknowledge buffer entry
to ``ack<p>_valid``, so a put's completion never leaves before the
acknowledges that it waits for.

5 Memories
==========

Each slice holds seven macros. Their views are the ASAP7 platform's, with a
timing view at the typical corner only, so every figure that rests on them is
an estimate. The project has its own simulation models of the three macros.

=======================  ===========================  =====  ==============  =============================
Macro                    Use                          Count  Size (um)       Pins
=======================  ===========================  =====  ==============  =============================
``fakeram_256x64``       data, one per way            4      16.72 x 42.0    left edge, M4
``fakeram_256x128``      tags, four ways of 32 bits   1      16.72 x 84.0    left edge, M4
``fakeregfile_32x46``    pending payload              2      6.08 x 16.8     left edge, M4
=======================  ===========================  =====  ==============  =============================

6 Test and clock gating
=======================

Every flip-flop is scanned but the four of the two reset synchronizers, which
keep an asynchronous reset that no scan flip-flop of the library has. Each
slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has
sixteen chains, and the ``reg_clk`` flip-flops form a chain of their own. Clock gates are the ASAP7 integrated clock gate
behind a wrapper, with the test enable on ``test_mode``. They gate pipeline
registers, VOQ entries, Bloom and pending-table flip-flops and the register
file.

7 Size
======

The statement of work plans about 32,000 cells a slice and 34,000 in the
top's own logic, about 290,000 in all. Synthesis gives fewer cells in the
slice and more in the top, where the 32 VOQs of five entries hold about
20,500 flip-flops, the split region compares about 12,500 cells and the
credit buffers of the slice channels about 9,000. ``NUM_SLICES`` is therefore
8, the top of its range of 5 to 8, which comes nearest the planned total.
The planned sizes are corrected to the synthesized ones below (run r06).

==================  ===============  =========================================
Level               Planned cells    Basis
==================  ===============  =========================================
``amf_slice``       26,700           synthesis, run r06
``amf_top`` own     76,300           synthesis, run r06
Eight slices, top   290,000          ``NUM_SLICES`` = 8
==================  ===============  =========================================

8 RTL freeze
============

The RTL is frozen at commit ec3002c, the last change under ``rtl/``, which
puts the slices' scan chains first on each top chain in the order that the
layout stitches them. Runs r13 to r15 changed only the layout scripts. At
freeze the bench reaches the coverage below (sign-off's coverage check,
runs r11 and r15), against a target of 90% of lines and of branches at
each level.

==============  ===========  ===========  =====
Level           Lines        Branches     Run
==============  ===========  ===========  =====
``amf_slice``   100.0%       99.4%        r11
``amf_top``     100.0%       99.7%        r15
==============  ===========  ===========  =====

A later change to the RTL is made as an ECO, with its reason.
