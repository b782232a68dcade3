=================================
Flagstaff-AMF verification plan
=================================

1 Testbench
===========

The testbench ``amf_tb`` holds one ``amf_top`` as ``dut``, with its default
parameters outside the five-slice build of section 7. It drives the four ingress ports, the put/fence port and the
register port, models host memory behind both memory ports, and checks every
acknowledge, completion, memory request and register read in the cycle in
which it is seen. It is written from the interface specification and the
specification, and it looks only at the ports of ``dut``.

A run is chosen with ``+test=NAME`` and ``+seed=N``, and takes the period of
``clk`` from ``+period_ns``. ``reg_clk`` runs at 10 ns in every run. Each run
starts with both resets low, ends by letting all traffic drain, compares the
three counters with the bench's own counts, and prints ``BENCH PASS`` as its
last line. A failed check prints a line that starts with ``BENCH FAIL`` and
the run ends with ``BENCH FAIL``. A watchdog ends a run that passes 200,000
cycles, and every wait for traffic, a completion or ``reg_ack`` has its own
limit, so a hang fails.

The files are listed below.

=======================  ==============================================================
File                     Contents
=======================  ==============================================================
tb/amf_tb.sv             module ``amf_tb``: clocks, resets, lane and put/fence drivers,
                         port monitor, register host, the runs
tb/amf_ref_model.sv      package ``amf_ref_model``: reference model, checker and cache model
tb/amf_hm_model.sv       module ``amf_hm_model``: host memory for both memory ports
tb/amf_xcheck_tb.sv      module ``amf_xcheck_tb``: unknown outputs after reset (section 9)
tb/cells/                simulation model of the clock-gate cell, for own runs
tests/cases/             ``xcheck_no_reset.sed``, the lost reset of section 9
tools/sim.mk             make targets that build and run the bench
=======================  ==============================================================

2 Stimulus
==========

Each lane has a queue of requests with their expected status and old value,
and a generator that adds requests when the queue is empty. A lane holds
``ing<p>_valid`` and its word until the transfer. The generators are listed
below.

=================  ======================================================================
Generator          Requests
=================  ======================================================================
storm              FOR of one to three set bits of a uniform word of a resident working
                   set, offered in every cycle
storm with errors  as storm, with a share of unregistered addresses and reserved opcodes
mix                TAS, FOR and reserved opcodes on a pool of 40 words, 12 of them in one
                   slice and set, with region edges and unregistered words
misses             TAS and FOR of words that no earlier request used
=================  ======================================================================

Every request carries a random 16-bit tag and, outside the fence cases that
name their initiator, a random initiator. A tag is not used again on its lane
and initiator until the request is acknowledged.

The put/fence driver plays the ordering engine. Before it raises
``pf_valid`` for a put, it writes the put's value into host memory, which
may clear or set any bits. The random mixes also drive random reserved
fields on every input word and random data on idle inputs.

3 Host memory
=============

``amf_hm_model`` holds one word store for both ports. It takes a request when
``hm<k>_req_ready`` is high, applies the mask at once, and answers after a
random latency between a set minimum and maximum. Responses to one word
leave in request order, and responses to different words in any order. It
can hold request ready low, drop ready at random, leave gaps in its
responses, and return a random error status (1 to 3) with a random old word,
either at random or for the next requests to a chosen word. A word can be
given a fixed latency, which spaces the responses of a directed case. It counts the
requests to every word. It drops every request in flight while ``rst_n`` is
low and keeps the word store. A memory request that changes while it waits
for ready fails the run.

4 Checks
========

The reference model follows every request from its transfer to its
acknowledge. Each acknowledge is checked as listed below.

==============================  =============================================================
Check                           Rule
==============================  =============================================================
Match                           lane, initiator and tag name an outstanding request, exactly
                                once, and the reserved bits are 0
Status                          3 for a reserved opcode, 2 only for an address that the
                                region table held when the request was accepted (either
                                table while a region write is in progress), 3 otherwise only
                                for a memory error response, old value 0 for 2 and 3
Local                           every bit of the mask is set in the old value, which is a
                                word that host memory held since the word was last quiet
Forwarded                       the old value equals the response that host memory gave a
                                memory request of the same word, opcode and mask
Ordering (interface spec. 6.1)  the old value equals a base value ORed with the masks of a
                                set of other requests to the word, which holds every request
                                acknowledged before this one was accepted. The base is the
                                word when it was last quiet, or the write of a put that the
                                request may follow, and must be a put completed before the
                                request was accepted where there is one.
Test-and-set                    old value has bits 63:1 at 0
Expected                        status and old value where the run states them
Locality (interface spec. 8)    in the directed cache cases, status 0 or 1 as the cache model
                                predicts it
Latency (interface spec. 9)     every measured local hit in an idle filter acknowledged in
                                cycle 8
Hit rate (interface spec. 9)    at least 3,960 local acknowledges per 1,000 cycles in the
                                storm window
==============================  =============================================================

The cache model holds, for every slice, the valid ways with their words,
the tree pseudo-LRU state of each set and the generation of each word's last
summary insert. It follows the fill way choice and the update rule of section
4.5 of the specification and the generations of section 4.6. A directed case
applies each request to it in the order in which the slice sees it: a hit
touches its way, and any other request fills. The model knows no false
positive of the summary, so a case uses a negative word only where the
summary holds a few words.

Once a word has nothing in flight, its value in host memory becomes the base
of later requests, so a stale cached word shows as an illegal old value. The
other checks are listed below.

==============================  =============================================================
Check                           Rule
==============================  =============================================================
Memory request                  an outstanding request of the same word, opcode and mask is
                                left to serve it, the port is the one of the word's column
                                (port 0 for the first ``ceil(NUM_SLICES/2)`` slices), one
                                port for every word, no tag reused while outstanding,
                                reserved bits 0, opcode TAS or FOR
Every memory request answered   each response is consumed by exactly one acknowledge
Fence completion                every request of its initiator accepted in its cycle or
                                earlier has been acknowledged
Put completion                  every memory request to its word sent up to its transfer has
                                been acknowledged
Port order                      nothing that entered the put/fence port behind a second fence
                                of one initiator completes before the first fence
Completions                     one for each put or fence, none unknown, reserved types within
                                40 cycles where the run says so
Reset                           ready, valid and ``hm<k>_rsp_ready`` outputs low from the
                                first edge of ``clk`` with ``rst_n`` low until two edges after
                                it rises, ``reg_ack`` low during a register reset, and rising
                                in a core reset only within the two ``reg_clk`` edges after its
                                first ``clk`` edge
Register port                   ``reg_ack`` rises only with ``reg_req``, stays high while
                                ``reg_req`` is high, ``reg_rdata`` stable while ``reg_ack`` is
                                high, read values as expected
Unknown values                  no unknown control output after reset, no unknown data with
                                its valid (four-state runs), no unknown output after reset
                                from an unknown start (section 9)
Drain                           no request, put, fence or memory request left at the end
==============================  =============================================================

5 Runs
======

The runs are listed below. Every run also prints two summary lines with the
number of requests by status, memory requests, memory errors and completions.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 16 14

   * - Run
     - Cases
     - Findings
     - Specification
     - Prints
   * - ``+test=workload_hit_storm``
     - 4,096 words (512 in each slice, two in each set) filled once, then
       every lane offers a FOR of set bits in every cycle for 1,700 cycles.
       Every storm acknowledge must be local, and the hit rate figure must
       reach 3,960.
     - R2, R11, R13
     - interface 3, 4.1, 8, spec 3.2, 4.6
     - ``FIGURE hit_rate_milli`` over the last 1,500 cycles,
       ``FIGURE storm_from_ns`` and ``storm_to_ns`` (the window), the rate
       of each third, the share of lane cycles with ready high
   * - ``+test=hit_latency``
     - Local FOR and TAS on every lane and in every slice of an idle filter.
       Every TAS bit index answered locally or forwarded, with exact old
       values, a FOR of all bits, and a word above 2^32 words. Five words of
       one set and slice with exact old values, refilled in place after two
       fences empty the summary, and a put against each of them. Every
       measured hit must take exactly 8 cycles. A replacement sweep over
       every set of every slice, in two halves after a FLUSH at GENTH 1,023:
       fills into free ways, four rounds of two hits, a fill and a check,
       whose victims lie in ways 2, 1, 3 and 0, then random hits, refills
       and new words, a burst of back-to-back hits in each slice, and a
       final check. Every status comes from the cache model.
     -
     - interface 1, 3, 8, 9, spec 3.1, 4.5
     - ``FIGURE hit_latency_cycles``, the worst of 16 measured hits
   * - ``+test=all_miss``
     - 800 misses at 200 to 300 cycles of memory latency, request ready
       high 90% of cycles. Fails unless a slice had more than 32 requests
       in flight.
     - R1, R14
     - interface 4.2, spec 4.4
     - the most requests in flight and memory requests outstanding in each
       slice
   * - ``+test=hot_word``
     - Set bits answered locally while an unset bit waits 150 cycles for
       memory, waiters answered or forwarded after the fill, exact memory
       request count. A pending table filled by one forwarded request and
       its waiters. Requests in each of 12 cycles around a fill. Two lanes a
       cycle apart and in one cycle. Every lane on two uncached words. Three
       lanes keep one slice busy and the fourth starts sending to it in
       every cycle from idle.
     - R7, R8, R2, model 6.1, window case
     - interface 6.1, spec 4.3, 4.4, 4.5
     - acknowledges per 1,000 cycles on one slice
   * - ``+test=puts_fences``
     - Puts against cached words, with requests in the cycle after the
       completion. Puts against outstanding forwarded requests, with and
       without a waiter. Puts 0 to 15 cycles after a miss to a slice whose
       acknowledge queue is busy with hits. Thirty-two forwarded misses that
       fill the pending table of slice 0, a put of each word while its
       request is outstanding, and a forwarded request of the word's bits
       after each completion. Waiters behind forwarded requests of slice 0,
       first on the odd entries, then behind an entry that frees early on
       entry 0 and the even entries, each replayed and forwarded. In the
       second table a put reaches each word while its waiter waits, and the
       waiter's response must fill. Fences with requests in flight,
       in the same cycle and with none. Two fences of one initiator with a
       put and a fence behind them. Reserved types. Random puts and fences
       on a busy pool.
     - D1, model 6.2 and put after an answered miss
     - interface 4.3, 6.2
     -
   * - ``+test=regions_errors``
     - Unregistered (25%) and reserved-opcode (15%) requests during a hit
       storm. A region cleared and registered again over a zeroed bitmap
       while another region is busy. FLUSH. Words that share slice and set
       with a cached word and differ in each of the 32 tag bits. Bounds of
       six regions, one crossing a 2^32-word boundary, an inverted range and
       a cleared valid bit.
     - R5, R6, R3
     - interface 3, 5, 6.2, spec 4.5
     - acknowledges per 1,000 cycles in the flood
   * - ``+test=registers``
     - Reset values. Every region register written with random values and
       read back, and some with their complement. GENTH bits, unmapped and
       read-only addresses, a host that holds ``reg_req`` after
       ``reg_ack``. Counters after known traffic and during traffic. The
       summary generation switched by GENTH values 0, 1, 2, 3 and 512 and by
       fences, with exact local and forwarded outcomes. Twenty-five rounds at
       GENTH 4 in every slice: four new words filled and probed, then the
       words of the round before probed once negative, which refills them in
       the other generation, and probed again, each status from the cache
       model.
     - R11
     - interface 4.4, 5, 8, spec 4.6
     -
   * - ``+test=core_reset``
     - Core reset in mid-traffic for 24 cycles with ``reg_clk`` running, a
       put that clears a bit of a cached word lost in it, a register write
       started during it, requests and a fence presented in the first cycle
       after it. Regions, counters and GENTH read back. The TAS of the
       cleared bit must be forwarded. A second reset of 1.3 ns out of step
       with ``clk``.
     - R4
     - interface 7
     -
   * - ``+test=reg_reset``
     - Register reset in mid-traffic during a write, with the port idle and
       during a read, each followed by an access in the first ``reg_clk``
       cycle after it. Traffic must go on, regions and counters are kept.
     -
     - interface 4.4, 7
     -
   * - ``reg_held_reset``, in the register replay ECO's bench, run after
       ``core_reset`` within the run ``+test=core_reset`` (a bench has
       twelve runs at most)
     - A LIMHI write with the valid bit and a GENTH write, each acknowledged
       with ``reg_req`` held, then a core reset 2, 3 or 5 ``reg_clk`` cycles
       after ``reg_ack`` and ``reg_req`` lowered about 120 ``clk`` cycles after
       the release. The region must read 0 and a FOR to its words must get
       status 2 without a host-memory request, and GENTH must read 512. A
       reset swept in 2.5 ns steps from ``reg_req`` rising to past
       ``reg_ack`` over 25 accesses. A held NLOCAL read whose ``reg_rdata``
       must not change while ``reg_ack`` is high.
     -
     - interface 4.4, 7
     -
   * - ``+test=memory_errors_backpressure``
     - Error responses with waiters behind them, for uncached and cached
       words, and an error on the waiter's own request. Memory-request ready
       held low for 800 cycles over waiters and 160 new misses, with exact
       memory request counts. Random errors and back-pressure on a busy
       pool.
     - D2, D3
     - interface 4.2, 6.1, spec 4.4
     -
   * - ``+test=random_mix +seed=1``, ``+seed=2``
     - Random mix on every lane, random puts, fences and reserved types,
       FLUSH and GENTH writes and counter reads during traffic, random
       memory latency, back-pressure and errors, random reserved fields.
     - R8
     - interface 3 to 7
     -

6 Findings and model cases
==========================

The design review findings and the bench cases of the protocol models map to
runs as listed below. Every run also checks the rules of section 4, so a
lost request or acknowledge fails wherever it happens.

======================================  =========================================================
Finding or case                         Bench coverage
======================================  =========================================================
R1 full pending table                   ``all_miss``, ``hot_word`` (table of waiters)
R2 VOQ overflow                         ``hot_word`` (one slice from every lane), storm runs. The
                                        bench cannot see a VOQ, so an overflow shows as a lost
                                        acknowledge at the drain.
R3 tag aliasing                         ``regions_errors``, and at five slices (section 7)
R4 valid bits across a core reset       ``core_reset``, and every four-state run
R5 error acknowledges                   ``regions_errors`` flood
R6 region rewrite                       ``regions_errors`` rewrite sequence
R7 hot word                             ``hot_word``
R8 order across lanes                   ordering check in every run, ``hot_word``, random mixes
R9, R10, R12                            none, these are floorplan, grid and size findings
R11 summary coverage                    ``workload_hit_storm`` figure, ``registers``
R13 acknowledge queue depth             ``workload_hit_storm`` figure
R14 host-memory split                   port check in every run, and at five slices
D1 put write before ``pf_valid``        ``puts_fences``, ``core_reset``
D2 admission of replays and responses   ``memory_errors_backpressure``
D3 error response with a waiter         ``memory_errors_backpressure``
Model 6.1 full table response           ``hot_word`` (table of waiters)
Model 6.2 put before its acknowledge    ``puts_fences`` (busy acknowledge queue, put delays)
Put after an answered miss              ``puts_fences`` (put delays)
Hit behind a fill                       ``hot_word`` (requests around a fill)
Fill way and pseudo-LRU rule            ``hit_latency`` (replacement sweep)
Summary generations and insert groups   ``registers`` (rounds at GENTH 4)
Marked responses, every entry           ``puts_fences`` (full pending table)
Waiters on every entry                  ``puts_fences`` (two tables of waiters)
======================================  =========================================================

7 Running
=========

The make targets of the bench are listed below. Each uses at most three
threads. Logs are kept in ``build/tb``.

=======================  ===========================================================
Target                   Action
=======================  ===========================================================
``make sim``             builds the bench with Verilator and runs all twelve runs
``make sim-fourstate``   runs all twelve runs in four states
``make sim-slices5``     runs ``hit_latency``, ``all_miss``, ``regions_errors`` and
                         ``random_mix +seed=1`` in four states with ``NUM_SLICES`` = 5
``make sim-xcheck``      runs the reset check of section 9 in four states
``make sim-xcheck-bad``  runs it on the RTL without the VOQ count reset, and passes
                         only when it fails there
``make sim-clean``       removes the builds and logs
=======================  ===========================================================

The held-access test also runs on the hand-off netlists of both levels, and
on the top's netlist before the register replay ECO, where it must fail
(integration notes, section 6).

The five-slice build defines ``AMF_NUM_SLICES``, which sets the parameter of
``dut`` and the bench's slice hash. The other runs assume eight slices, for
their working sets and the slice of each word.

8 Coverage
==========

Coverage is measured by the sign-off coverage group, with
``signoff run signoff/amf_top.toml --only coverage`` and the same for
``signoff/amf_slice.toml``. It builds the RTL with line and branch
coverage in Verilator, runs the twelve runs of section 5 and merges them. A
module counts once, whatever its number of instances, and the slice level
counts the slice's own RTL inside the full design. Both levels must reach
90% of lines and of branches. The figures are listed below.

==========  ====================  ====================
Level       Lines                 Branches
==========  ====================  ====================
amf_top     864 of 864, 100%      326 of 327, 99.7%
amf_slice   285 of 285, 100%      153 of 154, 99.4%
==========  ====================  ====================

The one branch not reached is the same at both levels. It is the arm of
``amf_slice_pending.sv``, line 143, in which an entry's control register is
clocked with none of its six conditions true. That register's clock gate
opens only on those conditions, or when ``test_mode`` is high, which the
functional mode holds low, so no run can reach it. The twelve runs take
15 to 18 s together in Verilator, of which ``hit_latency`` and
``registers`` take about 8 s.

9 Four-state reset check
========================

The bench ``amf_xcheck_tb`` holds one ``amf_top`` and nothing else. It runs
in four states, so every register and memory starts unknown, and so do the
functional inputs. ``scan_en`` and ``test_mode`` are 0 from the start, as
in the functional mode. Both resets fall at 0.2 ns, before the first edge
of ``clk``, with ``clk`` at 0.833 ns and ``reg_clk`` at 10 ns. The inputs go
to idle values at 20.3 ns, and both resets rise at 40.2 ns, after 48 cycles
of ``clk`` and 4 of ``reg_clk``. The run ends 240 cycles of ``clk`` after
the release.

Outputs are sampled at each falling edge of their clock and judged from the
points below, which follow section 7 of the interface specification.

=============================================  ============================================
Outputs                                        Judged from
=============================================  ============================================
``ing<p>_ready``, ``ack<p>_valid``,            the first edge of ``clk`` with ``rst_n`` low
``hm<k>_req_valid``, ``hm<k>_rsp_ready``,
``pf_ready``, ``pf_done_valid``
``reg_ack``                                    the first edge of ``reg_clk`` with
                                               ``reg_rst_n`` low
``ack<p>_data``, ``hm<k>_req_data``,           the third edge of ``clk`` after ``rst_n``
``pf_done_data``                               rises, while their valid is high
``scan_out``                                   the third edge of ``clk`` after ``rst_n``
                                               rises
``reg_rdata``                                  the third edge of ``reg_clk`` after
                                               ``reg_rst_n`` rises
=============================================  ============================================

A data output is defined only while its valid is high (interface
specification, section 7). The registers behind ``ack<p>_data``,
``hm<k>_req_data`` and ``pf_done_data`` load only with their valid and have
no reset, so these outputs stay unknown until their first transfer, which
the run of this bench does not make. The bench prints one line for each
output that it finds unknown, with the value and the time, and ends with
``XCHECK PASS``, or with ``XCHECK FAIL`` and a nonzero exit.

``make sim-xcheck-bad`` copies the RTL into ``build/tb/xcheck/bad``, deletes
the reset of the ring count of ``amf_voq`` with
``tests/cases/xcheck_no_reset.sed``, and runs the same bench. The count then
stays unknown, and with it the room of every VOQ and ``ing<p>_ready``. The
target passes only when the bench fails and names ``ing<p>_ready``, and it
does: all four ``ing<p>_ready`` are unknown at 43.3 ns, and every
``ack<p>_valid`` at 47.5 ns.

10 Limits
=========

The bench has the limits below.

* It sees only the ports. An overflow of a VOQ, queue or table shows only as
  a lost or wrong acknowledge, and the scan ports are held at 0.
* The ordering check tests each acknowledge against the requests of its
  word. It does not search for one serial order that holds for all old
  values together, so two answers that are each legal but incompatible
  pass. On a word with many requests in flight the legal values are many,
  and local answers are held mainly by the rule that they were words of host
  memory.
* Status is exact only where a run states it. In random traffic the bench
  checks that status 2 comes only from unregistered addresses, status 3 only
  from reserved opcodes and error responses, and status 0 only with every
  bit set.
* The bench cannot see which pending entry a request takes. The tables of
  waiters place a waiter on every entry only if the slice takes the lowest
  free entry, and the summary hash is not specified, so the rounds at GENTH 4
  reach every insert group only by the number of words they insert.
* In the second table of waiters, the response of a waiter must fill only
  where the put was accepted at least 30 cycles before the acknowledge of the
  forwarded request ahead of it. The run prints how many puts met that
  margin, and the other probes have no expected status.
* The completion bounds of reserved types (40 cycles), of fences with
  nothing to wait for (60 cycles) and of puts to idle words (100 to 200
  cycles) are the bench's choice, since the specification gives none.
* The generation outcomes of ``registers`` assume that the summary has no
  false positive for the few words that it then holds.
* Some faults show at the ports only as another false positive of the
  summary, or not at all. A pseudo-LRU update by a put that hits is undone by
  the fill that makes the set full again. Summary bits kept across a flush or
  reset are cleared by the next two generation switches, before any cached
  word may turn negative. A summary group clocked in every cycle sets extra
  bits, which act only as false positives, and the hash is not specified.
* Counter wrap at 2^32, GENTH values other than 0 to 3 and 512, and the
  independence of ``ing<p>_ready`` from ``ing<p>_valid`` are not checked.
* Unknown values are caught only in the four-state runs. The hit-rate
  figure comes from one seed of the bench's generator.
