==========================
Run r07: mutant checks
==========================

1 Run
=====

The sign-off command's mutant check (``--only mutants``) drew 30 mutants over
all modules and 20 in control logic at each level and ran the bench's twelve
runs against each.

2 Result
========

The first draw failed at both levels. After the bench learned to predict the
status of every acknowledge, both passed. The bench check of the same bench
passed its twelve runs in 143 s, with a hit rate of 3,989 a 1,000 cycles and
an idle-hit latency of 8 cycles.

================  =============  =============  ==============  ==============
Level             All, before    All, after     Control,        Control,
                                                before          after
================  =============  =============  ==============  ==============
``amf_top``       23 of 30       passed         passed          passed
``amf_slice``     25 of 30       passed         13 of 20        passed
================  =============  =============  ==============  ==============

Before, most survivors changed only which requests were answered locally:
the tree pseudo-LRU updates, the tag compare of one slice, a Bloom insert
enable, and a put mark of one pending entry. The bench accepted status 0 or 1
for most requests, because the specification did not state which requests
are answered locally. The specification now gives the replacement rule and
the local-answer rule, and the bench checks both.

3 Survivors left
================

The survivors of the passing draws are listed below, each with the likely
reason it survives. The reasons come from reading the change against the
specification and were not confirmed by a run of their own. Those that are
not invisible at the ports are weaknesses of the bench.

=========  ========  ===============================================================
Level      Number    Change, and why it survives
=========  ========  ===============================================================
top        5         a clock gate's test enable inverted: the Bloom group is clocked
                     every cycle, and its flops hold their value without the gate
top        8         the Bloom clear on reset and flush stuck at 0 in one slice: the
                     valid flops still clear, so a stale summary bit only adds a
                     lookup that misses
top        13        one bit of replay queue entry 28 of slice 2 inverted: not reached,
                     since no run queues 29 replays in that slice at once
top        16        the memory-request credit counter starts at 1 in slice 0: fewer
                     memory requests in flight, no change of outcome
top        107       a Bloom group clock enable stuck at 1: the gate always opens, and
                     the flops hold their value
slice      19, 23    a set's pseudo-LRU state written on every S2 slot of its set:
                     not reached with the needed access order
slice      94        pseudo-LRU touched by a put or a marked request's hit: not reached
slice      109       a waiter link of entry 16 no longer keeps its put mark: not
                     reached with a put against a chained waiter in entry 16
=========  ========  ===============================================================
