=====================================
Run r01: first synthesis, both levels
=====================================

1 Run
=====

Both levels were synthesized at 833 ps from the first complete RTL, with
LVT and SLVT at SS, registers kept, and the slice black-boxed at the top.
The netlists were proved equal to the RTL.

2 Result
========

The cell counts by level are listed below.

=================  ========  ==========  =====  ============================
Level              Cells     Registers   SLVT   Planned
=================  ========  ==========  =====  ============================
``amf_slice``      26,176    7,939       3.2%   32,000
``amf_top`` own    52,772    25,622      4.8%   34,000 (45,000 in the plan)
Eight slices, top  262,180                      290,000
=================  ========  ==========  =====  ============================

The VOQs are 22,044 of the top's cells. The Bloom summary (6,140), the cache
(5,437) and the queues (3,800) are the largest units of the slice.

3 Decision
==========

``NUM_SLICES`` stays at 8, the top of its range, which comes nearest the
planned 290,000 cells. The planned sizes in the specification were corrected
to the synthesized ones. No function was added or removed for size.
