================================
Run r06: both levels placed
================================

1 Run
=====

Both levels were synthesized from the RTL with credit-based slice channels,
three input-buffer credits and the reworked top, and placed with setup
repair on placement wires. The top read the placed slice's abstract. Timing
is at SS with placement parasitics, ideal clocks, the functional constraints
and their 5% and 10% derates.

2 Result
========

The figures of both levels are listed below.

==================================  ===============  ===============
Figure                              ``amf_slice``    ``amf_top``
==================================  ===============  ===============
Cells at synthesis                  26,703           76,340
Cells after placement               29,170           96,736
SLVT share after placement          8.5%             17.9%
Start utilization                   63.0%            not applicable
Utilization after placement         69.5%            75.5%
WNS, TNS after global placement     +45.9, 0 ps      -279.7, -191.7 ns
WNS, TNS after detailed placement   +45.0, 0 ps      -0.3, -0.3 ps
Floorplan check                     15 passed        10 passed
==================================  ===============  ===============

Eight slices and the top come to 290,000 cells at synthesis. The top's only
failing endpoint is ``g_slice[7].u_slice/req_data[130]``, the status bit
that the slice arbiter swaps in from the late region check, at -0.3 ps. The
top's placement report still lists 45 slew violations, on long host-memory
and reset nets.

3 Note
======

The top is timed against the slice's placed timing view, whose input arcs
are the slice's own, and not against the slice's input budgets. The top
delivers ``req_data`` up to 648 ps after the edge, where the slice's budget
assumed 400 ps. Flat timing across both levels, which comes with the clock
trees, decides whether both hold together. Before repair, global placement
showed -279.7 ps on the top, so the result rests on setup repair.
