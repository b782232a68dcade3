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
``amf_top``       23 of 30       26 of 30       passed          19 of 20
``amf_slice``     25 of 30       28 of 30       13 of 20        18 of 20
================  =============  =============  ==============  ==============

Before, most survivors changed only which requests were answered locally:
the tree pseudo-LRU updates, the tag compare of one slice, a Bloom insert
enable, and a put mark of one pending entry. The bench accepted status 0 or 1
for most requests, because the specification did not state which requests
are answered locally. The specification now gives the replacement rule and
the local-answer rule, and the bench checks both.

3 Survivors left
================

The survivors of the passing draws are listed below, each with the reason it
survives. The reasons come from reading the change against the RTL and the
specification, and were not confirmed by a run of their own.

=========  ============  ===============================================================
Level      Number        Change, and why it survives
=========  ============  ===============================================================
slice      19, 23, 94    an extra pseudo-LRU update when a put hits: it sets only the
                         bits on the put's own way, which the fill that makes the set
                         full again rewrites before a victim is chosen
slice      109           the link condition of entry 16's put mark: a link and a mark
                         never fall in the same cycle
top        5, 107        a Bloom group's clock gate always open: only extra summary
                         positives, and the specification leaves the hash open, so no
                         exact test exists
top        8             the Bloom clear on reset and flush stuck at 0 in one slice: the
                         stale bits are cleared by the next two generation switches,
                         before any cached word may turn negative
top        16            the memory-request credit counter starts at 1 in slice 0: fewer
                         memory requests in flight, and the specification gives no
                         figure for misses
top        13            one bit of replay queue entry 28 of slice 2 inverted: caught in
                         the first draw, probably by a random run whose traffic changed
                         with random tags; it needs 29 ready replays in that slice, a
                         weakness of the bench
=========  ============  ===============================================================
