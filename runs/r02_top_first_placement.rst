=====================================
Run r02: first placement of the top
=====================================

1 Run
=====

The top was placed on its derived floorplan (344.52 x 516.78 um, slices in
two columns, 69.96 um spine) with the first top RTL, the slice's placed
abstract, the functional constraints and placement parasitics at SS.

2 Result
========

Two runs were made. In the stock sequence the scan swap re-created every
flip-flop without its place or region, so the strip registers drifted into
the spine. The second run kept them in place.

==========================  =========  ===========  ============
Run                         WNS (ps)   TNS (ns)     Utilization
==========================  =========  ===========  ============
Scan swap drops places      -204.0     -38.6        72.6%
Strip registers held        -364.4     -150.9       72.7%
==========================  =========  ===========  ============

The worst paths of the held run were these.

* Capture register to the VOQ status bits, -364 ps: 498 ps of logic, of which
  the 16-region check is 17 gate levels, 401 ps of buffers and 179 ps of wire
  over 264 um, from the west strip along the spine.
* Slice ``ack_valid`` through the acknowledge crossbar to ``ack_take`` back
  into the slice, -338 ps, over 620 um of wire.
* Capture register to the fence counters at the north end, -275 ps.
* VOQ count to the slices' request inputs, -208 ps.

3 Diagnosis and fix
===================

The misses are in the RTL's structure and not in the floorplan: each path
carries a full cycle of logic and a walk across the die. The fixes that
followed were credit-based acknowledge and memory-request channels between
the slices and the spine, the region check taken off the VOQ write path,
registered VOQ heads for the slice arbiters, and pipelined fence counter
updates. The scan swap now keeps each flip-flop's place, orientation, status
and region.
