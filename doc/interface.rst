=====================================
Flagstaff-AMF interface specification
=====================================

1 Function
==========

Flagstaff-AMF executes remote test-and-set (TAS) and fetch-or (FOR)
operations on 64-bit words of registered visited-bitmap regions. A request
arrives on one of four ingress ports and is answered on an acknowledge port
with the old value of its bits. When the filter holds the word and every bit
that the request sets is already set, it answers locally. Otherwise it sends
the operation to host memory and answers with the old value that host memory
returns. Every request is acknowledged exactly once.

The effect of a request on memory is ``word |= mask``, where the mask is the
operand for a FOR and ``1 << operand[5:0]`` for a TAS. The old value in the
acknowledge is the whole old word for a FOR and the old bit, in bit 0, for a
TAS.

2 Ports
=======

All ports except the register port are synchronous to ``clk``. The register
port is synchronous to ``reg_clk``. Each lane or port number is part of the
name (p = 0 to 3, k = 0 or 1).

=============================  ====  ====  =====  ====================================
Port                           Dir   Bits  Edge   Budget inside the 833 ps cycle
=============================  ====  ====  =====  ====================================
``ing<p>_valid``               in    1     west   540 ps input delay
``ing<p>_data``                in    128   west   540 ps input delay
``ing<p>_ready``               out   1     west   540 ps output delay
``ack<p>_valid``               out   1     west   335 ps output delay
``ack<p>_data``                out   96    west   335 ps output delay
``hm<k>_req_valid``            out   1     east   375 ps output delay
``hm<k>_req_data``             out   128   east   375 ps output delay
``hm<k>_req_ready``            in    1     east   375 ps input delay
``hm<k>_rsp_valid``            in    1     east   375 ps input delay
``hm<k>_rsp_data``             in    80    east   375 ps input delay
``hm<k>_rsp_ready``            out   1     east   375 ps output delay
``pf_valid``                   in    1     north  415 ps input delay
``pf_data``                    in    64    north  415 ps input delay
``pf_ready``                   out   1     north  415 ps output delay
``pf_done_valid``              out   1     north  415 ps output delay
``pf_done_data``               out   20    north  415 ps output delay
``reg_req``                    in    1     south  5 ns (half of ``reg_clk``)
``reg_write``                  in    1     south  5 ns
``reg_addr``                   in    16    south  5 ns
``reg_wdata``                  in    32    south  5 ns
``reg_ack``                    out   1     south  5 ns
``reg_rdata``                  out   32    south  5 ns
``scan_en``, ``test_mode``     in    1     south  3 ns in ``shift``, static in ``func``
``scan_in``                    in    16    south  3 ns in ``shift``
``scan_out``                   out   16    south  3 ns in ``shift``
``clk``                        in    1     west   clock, also the shift clock
``reg_clk``                    in    1     south  clock
``rst_n``, ``reg_rst_n``       in    1     south  asynchronous, active low
=============================  ====  ====  =====  ====================================

``clk`` enters at mid-height of the west edge, between the pins of ingress
lanes 1 and 2, where the longest path of the top's clock tree is shortest
(top floorplan, sections 3 and 6).

3 Words
=======

The words on the data ports have the fields below, most significant first.
Reserved fields are driven as 0 and ignored on input.

==========================  ===================================================================
Word                        Fields
==========================  ===================================================================
Ingress request (128)       opcode 2 (0 TAS, 1 FOR, 2 and 3 reserved), initiator 4, request
                            tag 16, reserved 2, word address 40, operand 64
Acknowledge (96)            status 2, lane 2, initiator 4, request tag 16, reserved 8,
                            old value 64
Host-memory request (128)   opcode 2 (that of the request, 0 TAS or 1 FOR; host memory applies
                            the mask either way), tag 8, reserved 14, word address 40, mask 64
Host-memory response (80)   tag 8, status 2, reserved 6, old word 64
Put/fence (64)              type 2 (0 put, 1 fence, 2 and 3 reserved), initiator 4, fence
                            tag 16, reserved 2, word address 40
Put/fence completion (20)   initiator 4, fence tag 16
==========================  ===================================================================

The acknowledge status takes the values below.

======  ============  ============================================================
Value   Name          Meaning
======  ============  ============================================================
0       local         answered from the filter, old value from the cached word
1       forwarded     answered from host memory's old word
2       unregistered  the word address lies in no valid region, old value 0
3       error         reserved opcode, or host memory returned an error, old value 0
======  ============  ============================================================

A request with a reserved opcode is answered with status 3 whatever its
address. A request with status 2 or 3 changes nothing and sends nothing to
host memory. The lane field of an acknowledge names the ingress port of the
request, and the initiator and request tag are copied from it.

4 Transfers
===========

4.1 Ingress and acknowledge
---------------------------

A request transfers on a rising edge of ``clk`` at which ``ing<p>_valid`` and
``ing<p>_ready`` are both high. ``ing<p>_ready`` does not depend on
``ing<p>_valid`` in the same cycle. The four ingress ports are independent.

The acknowledge ports have no ready. ``ack<p>_valid`` is high for one cycle
for each acknowledge. The four acknowledge ports form one pool: an
acknowledge can leave on any port, and its lane field names the ingress port
it answers. Up to four acknowledges leave in one cycle.

4.2 Host memory
---------------

``hm<k>_req_*`` and ``hm<k>_rsp_*`` are valid/ready channels that transfer
when valid and ready are high at a rising edge. ``hm<k>_req_valid`` and its
data stay stable until the transfer. The tag of a request is returned in its
response. Each word address always uses the same port. Host memory must
answer one port's requests to one word in the order of the requests, and may
answer requests to different words in any order.

A response status of 0 means that host memory applied the mask and returns
the old word. Any other status is an error: host memory left the word
unchanged, and the filter acknowledges the request with status 3. The filter
has at most one request outstanding for each tag.

4.3 Put/fence port
------------------

A put or fence transfers when ``pf_valid`` and ``pf_ready`` are high at a
rising edge. Its completion is reported once, as a one-cycle pulse of
``pf_done_valid`` with the initiator and fence tag of the put or fence.
``pf_done_valid`` has no ready. Completions of different puts and fences may
be reported in any order. A put or fence with a reserved type completes at
once and changes nothing.

A put announces that the ordering engine has written the word by another path.
That write must be visible to host memory on both ports before ``pf_valid`` is
raised for the put. The put invalidates the cached word and waits until every
forwarded request to the word that was outstanding when the put reached the
filter has been acknowledged. Its completion is reported after that.

A fence of initiator i completes when every request of initiator i that was
accepted in the same cycle as the fence or earlier has been acknowledged. A
fence of an initiator whose previous fence has not completed waits at the
port, and so do the puts and fences behind it. While it waits, requests of
its initiator accepted after it may be covered too, so it may complete later
than those requests alone would require. A fence also starts a new
generation of the filter's summary, which can turn later hits into forwarded
requests but changes no result.

4.4 Register port
-----------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
filter raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid
for a read, the host lowers ``reg_req``, and the filter lowers ``reg_ack``.
Address and data must stay stable while ``reg_req`` is high. ``reg_rdata``
stays stable while ``reg_ack`` is high. A write takes effect in the core
before ``reg_ack`` rises.

5 Registers
===========

Registers are 32 bits wide at byte addresses on a 4-byte grid. Reads of an
unmapped address return 0, and writes to one are ignored. The registers are
listed below.

==============  ======  ======  ==========  ==============================================
Address         Name    Access  Reset       Contents
==============  ======  ======  ==========  ==============================================
0x0000          ID      RO      0x414D4601  identification
0x0004          GENTH   RW      512         bits 9:0, inserts before the summary switches
                                            generation (0 acts as 1)
0x0008          FLUSH   WO      -           any write empties the cache of every slice
0x0010          NLOCAL  RO      0           acknowledges with status 0, modulo 2^32
0x0014          NFWD    RO      0           acknowledges with status 1, modulo 2^32
0x0018          NERR    RO      0           acknowledges with status 2 or 3, modulo 2^32
0x0100 + 16r    BASELO  RW      0           region r, bits 31:0 of the first word address
0x0104 + 16r    BASEHI  RW      0           region r, bits 7:0 hold address bits 39:32
0x0108 + 16r    LIMLO   RW      0           region r, bits 31:0 of the last word address
0x010C + 16r    LIMHI   RW      0           region r, bit 31 valid, bits 7:0 hold address
                                            bits 39:32 of the last word address
==============  ======  ======  ==========  ==============================================

Bits that the table does not name read as 0 and ignore writes, and FLUSH reads
as 0.

There are 16 regions (r = 0 to 15). A word address ``a`` is registered when
some region r is valid with ``base_r <= a <= limit_r``. A write to any
register of a valid region, including one that clears its valid bit, also
empties the cache of every slice, as a write to FLUSH does. Software must
fence every initiator that used a region before it changes or clears it, and
must not have requests to the region in flight while it does.

A region change applies to requests accepted after ``reg_ack`` rises. Whether
a request accepted while the write is in progress sees the old or the new
region is free.

6 Ordering and outcomes
=======================

6.1 Requests to one word
------------------------

Each request takes effect at one point between its acceptance and its
acknowledge. Requests to one word that overlap in time (the acknowledge of
neither comes before the acceptance of the other) may take effect in either
order, even from one lane. A request whose acceptance comes after another's
acknowledge takes effect after it. The old value of every acknowledge with
status 0 or 1 is the word's value at its point of effect, for the order so
chosen. The cases below follow from this rule.

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
Two lanes send requests to one word in the     Either order. The old values agree with one
same cycle or in overlapping windows           serial order of the two.
A request to a word whose earlier forwarded    The later one waits for the earlier one's
request is outstanding, bits not set           response and is then answered locally if
                                               that response set its bits, or forwarded.
A request whose bits are all set in the        Answered locally, ordered before the
cached word while a forwarded request to       outstanding request.
the word is outstanding
A request that is forwarded, and its own       The response fills the cache with the old
response                                       word ORed with the mask. Later requests hit.
A forwarded request whose response is an       Status 3, memory unchanged, no fill. A
error                                          request waiting behind it is then answered
                                               or forwarded as if it had just arrived.
=============================================  ===========================================

6.2 Puts, fences and region changes
-----------------------------------

The put, fence and region cases are listed below.

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
A put against a cached word                    The word is invalidated before the put
                                               completes. A request accepted after the
                                               completion sees the put's write.
A put against an outstanding forwarded         The response does not fill the cache. The
request to its word                            put completes after that request is
                                               acknowledged.
A request overlapping a put of its word        It may take effect before or after the
                                               put's write.
A fence against in-flight requests of its      It completes after all of them are
initiator                                      acknowledged. It waits for none accepted
                                               later unless it waited behind an earlier
                                               fence of its initiator.
A region change or flush                       The cache is emptied. Requests to other
                                               regions keep their outcomes.
=============================================  ===========================================

7 Resets
========

Each reset is asynchronous at its pin and acts in its own clock domain. No
port accepts a transfer while the logic behind it is in reset. A low pulse of
either reset, down to the minimum pulse width of the cells, resets its whole
domain, even one shorter than a cycle of its clock.

A core reset (``rst_n`` low) with ``reg_clk`` running empties the cache, the
summary, the pending tables, the VOQs and every queue, clears the regions,
counters, epochs and fence counts, and sets GENTH to 512. Requests, puts and
fences in flight are lost without acknowledge or completion. Host memory is
reset with the core, so no response from before the reset arrives after it.
``ing<p>_ready``, ``pf_ready`` and ``hm<k>_rsp_ready`` are low and every valid
output is low from the first edge of ``clk`` with ``rst_n`` low until at least
two cycles after ``rst_n`` rises. A data output is defined only while its
valid is high, and may be unknown after a reset until its first transfer.

A register access that the core had not yet carried out gets no ``reg_ack``
while the core is in reset, and is carried out on the reset state once the
core has left reset. An access that the core carried out before the reset is
never carried out again, however long the reset and wherever it falls in the
handshake, and a read returns the value that it read before the reset. If its
``reg_ack`` has not yet risen, it rises within the first two ``reg_clk``
cycles that follow the first edge of ``clk`` with ``rst_n`` low, because the
completion is already crossing to ``reg_clk``, or else after the core has left
reset.

A register reset (``reg_rst_n`` low) with ``clk`` running lowers ``reg_ack``
and abandons any access in progress. A write abandoned so may or may not take
effect. The core and its registers are not touched, and traffic on the other
ports goes on. The first access after the reset is served normally.

8 Local answers
===============

Which requests are answered locally follows from the cache and summary rules
of the specification (sections 4.5 and 4.6), so it is exact at the ports. A
request that carries status 0 or 1 is answered locally exactly when its word
is valid in its slice's cache, its summary lookup is positive and its bits
are all set in the cached word. A word whose last fill came after the last
core reset, flush, fence and put of the word, that has not been evicted from
its set since, and whose insert is among the last GENTH inserts of its slice,
is valid and positive.

9 Performance
=============

With eight slices, four FOR requests a cycle to uniform word addresses of a
working set held in the cache (at most 512 words a slice), each with its bits
set, are sustained and answered locally. A local hit in an idle filter is
acknowledged in cycle 8 when its transfer is in cycle 0.
