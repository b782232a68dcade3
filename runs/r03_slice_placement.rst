=======================================
Run r03: slice placement with credits
=======================================

1 Run
=====

The slice RTL with credit-based acknowledge and memory-request channels and
the put completion that waits for its acknowledges was synthesized (27,427
cells, 8,149 registers) and taken through floorplan, grid, scan swap, global
and detailed placement at four threads, in about 25 s of layout.

2 Result
========

The placement figures at SS with placement parasitics, ideal clocks and the
functional constraints are listed below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Core                            123.07 x 112.05 um
Start utilization               63.01%
Utilization after placement     69.4%
WNS, TNS after global place     -5.8 ps, -5.8 ps
WNS, TNS after detailed place   -28.3 ps, -29.6 ps
Floorplan check                 15 passed, 0 failed
==============================  ==========================================

The worst endpoint is ``u_pipe.s2_local_q``, from ``u_pipe.s1_addr_q``
through the pending-table match, 811 ps against 783 ps. The next is
``ack_data[20]``, -1.3 ps, from the send register through an inverter and the
port buffer.

3 Note
======

The placement flow has no timing repair yet, so the misses stand in
signoff/pending until the clock tree and repair stages. Both are within the
5% of the period (42 ps) set for placement.
