======================================
Flagstaff-AMF ordering protocol models
======================================

1 Models
========

The ordering rules of the filter are checked in two Murphi models before the
slice RTL is finished. The message model treats the filter as one atomic
state machine per word and checks the rules that the ports see. The pipeline
model follows one slice cycle by cycle, with its stages, tables and queues,
and checks that the pipeline keeps the same rules. Both are translated with
rumur and run by ``make model``, which fails on any error or counterexample.
The models are listed below.

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
model/amf_messages.m   requests, local and forwarded acknowledges, host-memory requests
                       and responses (success and error), puts with their memory write,
                       fences with epoch counts, flush, core reset
model/amf_pipeline.m   input buffer, S0 to S2, summary lookup, valid flop, tag and data
                       macro with the read-to-write window, pending table with waiters,
                       tail flags and replays, put marks and drain, admission,
                       memory-request, response and acknowledge queues, host memory
model/model.mk         ``model`` target: translate, compile with ``-O2 -mcx16``, run
=====================  ===============================================================

2 Checks
========

Both models check ownership, data, order and deadlock. Queue overflow is an
assertion at every push.

The data check keeps, for each word, the values that host memory took since
the last committed point of effect. A forwarded request takes effect when
host memory applies its mask, and a put when its write reaches host memory.
Each can still be ordered later until it is acknowledged or completed. A
local answer must equal one of these values, and the earliest such value
becomes the new committed point, so that later answers cannot move before
it. This accepts exactly the serial orders of the interface specification,
section 6.1, for answers placed at their acknowledge. A valid cached word
must also equal one of these values at all times.

The checks are listed below.

========================================  =====================================  =====================================
Check                                     Message model                          Pipeline model
========================================  =====================================  =====================================
Each request acknowledged exactly once    request states, response must match    each live request in exactly one
                                          the head of its word                   place, acknowledge for a live request
Each pending entry owned by one request   one position per request in its        entry holds a live request, exactly
                                          word's list                            one response or replay in flight
Old values form one serial order          local and forwarded answers            local and forwarded answers
Cached word is a serial value             invariant                              invariant
Waiters answered after their leader       assertion at each acknowledge          assertion at each acknowledge
One forwarded request per word            list head only                         invariant
Put completes after the forwarded         assertion at completion                assertion at ``put_done``
requests outstanding at its arrival
Fence completes after the requests of     assertion at completion,               not modelled
its initiator accepted before it          epoch counts invariant
No deadlock                               invariant                              invariant
========================================  =====================================  =====================================

Deadlock is checked as an invariant: in every state with work left, some
filter, pipeline or host-memory step can fire. The checker's own deadlock
detection is off, because a new request or the clock can always fire.
Every step moves a request, a response, the put or a fence towards its end,
so the models have no cycle without progress. This was not checked as a
liveness property, because the liveness pass over the pipeline model's
7 million states did not finish in five minutes.

3 Message model
===============

A request is accepted, taken by the filter, and then answered locally, put
behind the newest pending request of its word, or forwarded. The summary
lookup may be negative for any valid word. A response fills the cache unless
a put marked the request or the status is an error, acknowledges, and
replays the waiters of its word in order until one is forwarded. A put
writes host memory, waits at the put/fence port, then invalidates the word
and marks its pending requests. A fence flips its initiator's epoch and
completes when the old epoch's count reaches zero. A core reset drops every
request, put and fence in flight and keeps the words in host memory. The
sizes are listed below.

=====================  =====  ==============================================
Item                   Size   Note
=====================  =====  ==============================================
Words                  2      any cache capacity
Requests in flight     2      one initiator
Word width             2      masks of one bit, whole old word checked
Put/fence port queue   1      one put in flight
Put write              0, 3   clears or sets every bit
=====================  =====  ==============================================

With three requests the run had not finished after 8.8 million states and
276 s, and with two initiators after 6.4 million states and 190 s, so both
were cut. Waiter chains of two
and the separation of initiators by fences are therefore covered only by the
pipeline model or not at all.

4 Pipeline model
================

One rule is one clock cycle. The operation that enters S0 is chosen in the
order responses, replays, puts, requests, and the first whose needs are met
enters. The macros are read at the end of S0 and see every write of earlier
cycles. S2 allocates, acknowledges, queues the memory request, writes a fill
or clears the valid flop for a put, and frees entries. A freed entry readies
the waiter behind it for replay. The environment takes acknowledges, takes
memory requests, applies them with success or error status, and returns
responses, each at any time. The sizes are listed below.

=====================  =====  ==============================================
Item                   Size   Note
=====================  =====  ==============================================
Words                  2      one set, one way, so the words evict each other
Requests in flight     3
Pending table          2
Input buffer           1
Acknowledge queue      2
Memory-request queue   1
Response queue         1
Host memory            1      requests held before it stops accepting
Masks                  1, 2   word of two bits, whole old word checked
Put write              0, 3
=====================  =====  ==============================================

The summary lookup may be negative for any word in any cycle, since two
fences between two cycles clear both generations. Requests marked
unregistered or error are in the model but off in the run (``MARKED``), so
their admission class is not exercised. The model leaves out flush, core
reset, fences and the second way of a set.

5 Runs
======

The runs below are one ``make model`` at this revision on the build machine,
with two checker threads. Both found no error.

==================  ==========  =============  ========
Model               States      Rules fired    Time (s)
==================  ==========  =============  ========
amf_messages        1,227,682   7,335,144      31
amf_pipeline        6,758,901   25,393,664     165
==================  ==========  =============  ========

The pipeline model was also run with the read-to-write window removed. The
check of the cached word failed after 13 steps, so the window is needed and
the check sees its loss.

6 Counterexamples
=================

Both faults below were found in the pipeline model. The model keeps the rule
as first specified behind a constant, so each trace can be rerun.

6.1 Admission deadlock on a full pending table
----------------------------------------------

The rule of the specification, section 4.4, lets an operation enter S0 only
while the free room of each resource exceeds the needs of the operations
already in S0 to S2. A response needs no pending entry, but with the table
full there is no free entry to exceed zero. Set ``ADMIT_OWN_NEEDS`` to false
to rerun it (3,211 states).

1. Request A to word W misses and is forwarded. It holds entry 0.
2. Request B to W misses and waits behind A. It holds entry 1, so the table
   is full.
3. Host memory answers A.
4. The response never enters S0, because the free entries (0) do not exceed
   the needs in flight (0). No entry is ever freed. A and B are never
   acknowledged, and every later request stalls.

The fix is that an operation enters S0 only while, for each resource, the
free room covers the needs of the operations already in S0 to S2 plus its
own needs. The model passes with it.

6.2 Put completion before the acknowledge it waits for
------------------------------------------------------

``put_done`` rises once every marked entry is freed. The acknowledge of the
freed entry is then only in the slice's acknowledge queue, and it may wait
there behind others, so ``pf_done_valid`` can come before ``ack<p>_valid``.
The same happens when the response is handled before the put reaches S2, so
that no entry is marked. Set ``PUT_WAITS_FOR_ACKS`` to false to rerun it
(34,222 states).

1. Request A to word W misses and is forwarded.
2. A put of W arrives while A is outstanding, and marks A's entry in S2.
3. Host memory answers A. The response frees the entry in S2 and queues A's
   acknowledge.
4. ``put_done`` rises in the same cycle. The acknowledge queue is not taken
   for several cycles, so the put's completion leaves before A's acknowledge,
   against the interface specification, section 4.3.

The fix is that when the last marked entry is freed, or at the put's S2 if
none is marked, the slice counts the acknowledges in its queue and raises
``put_done`` only after that many have been taken. The top must also take
at least as long from ``put_done`` to ``pf_done_valid`` as from ``ack_take``
to ``ack<p>_valid``. The model passes with the counter. The top's latency is
not modelled.

7 Decisions for the specification
=================================

The models needed the rules below, which the specification does not yet
state.

1. Admission counts, for each resource, the needs of the operations in S0 to
   S2 plus the entering operation's own needs (counterexample 6.1). Room
   freed in the same cycle is not counted.
2. In the two cycles after a response or put enters S0, no response or put
   enters. The model lets a request or replay enter, read no macro and count
   as a miss, as after a negative summary lookup. The specification takes the
   stricter rule that only requests marked unregistered or error enter, which
   the model covers, since a stalled operation behaves as one that arrives
   later.
3. Every response opens the window, including one with error status or a
   marked entry, which reads the tags and writes nothing.
4. A replay never waits behind another entry. It is answered locally if it
   hits with all bits set, and is otherwise forwarded and keeps its entry.
5. Ready replays of different words may go in any order.
6. A put marks every forwarded entry of its word. A waiter is not marked,
   because it is forwarded after the put's S2 and reads the put's write. The
   mark stays until the entry is freed. ``PUT_MARKS_WAITERS`` set to true
   marks waiters as well, which also passes.
7. A fill inserts its word into the summary only when it writes the cache.
8. ``put_done`` waits for the acknowledges already queued (counterexample
   6.2).
9. A word has at most one forwarded request outstanding in a slice, so the
   slice never relies on host memory's order of responses to one word.
10. Host memory applies a request at one point between taking it and
    returning its response, and a put's write may set or clear any bits.
11. A flush does not cancel a fill already in flight, so the cache may hold a
    word filled after the flush. Outcomes are unchanged, because a flush does
    not change host memory.
12. A fence's epoch flips when the fence leaves the put/fence port, and a
    request counts in the epoch current at its acceptance.

8 Bench cases
=============

Each counterexample and each window check becomes a directed bench case.
They are listed below.

============================  ================================================================
Case                          Scenario and expected outcome
============================  ================================================================
Full table response           Fill a slice's pending table with one forwarded request and
                              waiters to the same word, then answer. Every request is
                              acknowledged.
Put against forwarded miss    Send a miss, then a put of its word, while the acknowledge
                              queue is held full by hits. ``pf_done_valid`` comes after the
                              miss's ``ack<p>_valid``.
Put after answered miss       As above, with the response arriving before the put reaches
                              the slice. Same outcome.
Hit behind a fill             Miss to word W, then requests to W in each of the two cycles
                              after its response enters S0. Every old value agrees with one
                              serial order.
============================  ================================================================
