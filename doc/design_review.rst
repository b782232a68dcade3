======================================
Flagstaff-AMF design review findings
======================================

1 Scope
=======

The architecture was reviewed before design work by reading it against the
statement of work, with concrete cases worked step by step through area, pin
counts, timing budgets, the clock and power plans and the design's own
hazards. A second reading of the same plan added cases D1 to D3. Rows M1 and
onward come from the ordering protocol models, section 6. Each finding below was
shown by a failing case. The fix is in the specification, and the last column
names the bench run or flow run that covers it. Bench runs are named by their
``+test=`` value (verification plan, section 2).

2 Findings
==========

The findings and their status are listed below. Severity is high where a
request is lost, answered wrongly or the filter stops, medium where a target
is missed, and low for throughput or balance.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 128 cycles or more of host-memory latency, 32 forwarded requests
       hold every pending entry. The 33rd reaches S2 with none free, the
       responses that would free one queue behind it, and every ingress port
       stops.
     - high
     - Admission before S0 counts the needs of every operation in S0 to S2
       (specification 4.4). Responses, replays and puts never wait behind a
       request.
     - ``all_miss``, pipeline model
   * - R2
     - A port sends to one busy slice every cycle from idle. With VOQs of four
       entries and three requests uncounted when ready is computed, a fifth
       entry is written and a request is lost.
     - high
     - VOQs of five entries, ready high only with three free entries in every
       VOQ of the port (specification 3.3).
     - VOQ overflow assertions in the RTL, live in every bench run,
       ``hot_word``, ``workload_hit_storm``
   * - R3
     - A 42-bit address with 256 sets needs a 34-bit tag. Words that differ
       only in dropped bits alias and one is answered with the other's word.
     - high
     - 40-bit word address, set index from bits 7:0, 32-bit tag of bits 39:8,
       valid bits in flip-flops (specification 4.5).
     - ``regions_errors`` (aliasing words in one slice and set)
   * - R4
     - Valid bits in the tag macro read as unknown after reset, and survive a
       core reset behind an empty summary, so a TAS can be answered from a
       word cached before the reset.
     - high
     - Valid bits and pseudo-LRU state are flip-flops with a synchronous reset
       (specification 4.5).
     - ``core_reset``, four-state reset simulation
   * - R5
     - Requests to unregistered regions answered in the spine compete with
       four slice acknowledges for four ports with no buffer, and
       acknowledges are lost.
     - high
     - The steer stage marks the status, and the request travels through its
       VOQ and slice like any other (specification 3.3, 4.4).
     - ``regions_errors`` (error flood during a hit storm)
   * - R6
     - A region is cleared and registered again over a zeroed bitmap, and a
       TAS of a bit set before is answered from the stale cached word.
     - medium
     - A write to a valid region empties every slice, and software fences the
       region's initiators first (interface specification 5).
     - ``regions_errors`` (rewrite sequence)
   * - R7
     - A steady stream of TAS of set bits behind one outstanding TAS of an
       unset bit is never answered locally, and the filter falls near 2.6
       requests a cycle.
     - medium
     - A request whose bits are all set is answered locally whatever the
       pending table holds. Others that match wait and are replayed
       (specification 4.3).
     - ``hot_word``, both models
   * - R8
     - Two lanes send FORs to one word a cycle apart and round-robin grants
       the younger first, so a rule of acceptance order is broken.
     - medium
     - Each request takes effect at one point between acceptance and
       acknowledge (interface specification 6.1).
     - reference model in every run, ``random_mix``
   * - R9
     - Checkerboard bumps put VDD and VSS bumps over one M9 strap.
     - medium
     - Whole bump columns alternate between VDD and VSS, so each M9 strap
       carries one net (top-level floorplan, section 5).
     - top grid check at placement, top sign-off grid and LVS
   * - R10
     - The first slice outline was sized for 27,000 cells and starts at
       68.6%.
     - medium
     - Outline set from the synthesized netlist at 63% start utilization
       (slice partition layout, section 2).
     - floorplan check on the placed slice
   * - R11
     - A generation switch every 256 inserts leaves most of the cache outside
       the summary, and the hit storm forwards most requests.
     - medium
     - The threshold is a register, 512 at reset, and the hit storm uses at
       most 512 words a slice (specification 4.6).
     - ``workload_hit_storm`` (hit rate figure)
   * - R12
     - 32 VOQs of five 130-bit entries are about 21,000 flip-flops, and the
       top exceeds its cell estimate.
     - medium
     - The top is planned at about 45,000 cells with a wider spine.
     - cells per unit at trial synthesis (runs/)
   * - R13
     - Acknowledge queues of four lose throughput in the pooled crossbar.
     - low
     - Acknowledge queues of eight entries (specification 4.1).
     - ``workload_hit_storm``
   * - R14
     - At five slices the host-memory split is four to one.
     - low
     - Port 0 serves the first ``ceil(NUM_SLICES/2)`` slices (specification
       3.3).
     - own simulation at five slices (``make sim-slices5``)
   * - D1
     - The put carries no data, so its memory write can land after the put
       completes. A later miss then fills the cache with a bit that the put
       clears in memory, and the cached word stays stale.
     - high
     - A put's write must be visible to host memory before ``pf_valid``
       (interface specification 4.3). The bench's ordering engine keeps this
       rule.
     - ``puts_fences``
   * - D2
     - The admission rule counted only requests. A replay and a new miss
       share one free memory-request slot, and a memory request is lost.
     - high
     - Admission counts responses and replays too, and an operation whose
       needs are not met does not block a later one (specification 4.4).
     - ``memory_errors_backpressure`` (request ready held low), pipeline
       model
   * - D3
     - The response status had no defined codes, so an error either filled
       the cache with an unset bit or left a waiter with no release.
     - high
     - Status 0 is success. Any other status is an error that does not fill,
       acknowledges with status 3, frees the entry and replays the next
       waiter (interface specification 4.2).
     - ``memory_errors_backpressure`` (error with a waiter present)
   * - M1
     - A forwarded request and a waiter behind it fill the pending table.
       The response needs no entry, but 0 free entries do not exceed the 0
       held in S0 to S2, so it never enters and the slice stops.
     - high
     - Admission counts the needs in S0 to S2 plus the entering
       operation's own (specification 4.4). The RTL's credit counters
       already worked so.
     - pipeline model, ``all_miss``
   * - M2
     - A put's marked entry is freed and ``put_done`` rises while the
       request's acknowledge still waits in the acknowledge queue, so the
       put completes before it.
     - high
     - The put waits for the acknowledges that the slice holds when its
       last marked entry frees (specification 4.7), and the top takes
       longer from ``put_done`` to ``pf_done_valid`` than from a freed
       acknowledge buffer entry to ``ack<p>_valid``.
     - pipeline model, ``puts_fences``

3 Notes that changed nothing
============================

The ingress capture register with a load enable would end at about 841 ps of
833, so it loads every cycle without one. The 8-cycle local-hit latency has
no spare cycle. The macro powers for the hit storm are applied at their full
values, which is the conservative reading for the IR limits.
