=====================================================================
Run r29: the register replay fix as a new run of the top's flow
=====================================================================

1 Cause
=======

A register write acknowledged with ``reg_req`` held across a core reset was
carried out again on the reset state, because the core reset cleared the
register file's ``started`` and ``done`` while the bridge still held
``request``. The fix keeps a served flag through the core reset (interface
specification, section 7, top-level design, section 9.1). The first attempt
took the fixed RTL through the whole flow of the top, on the slice of run
r28, at commit 700084f.

2 Result
========

Synthesis, placement, tree and routing ran as for run r28 (the top from
floorplan to final in 29 minutes on this machine). The new netlist differs
from r28's in a few cells of the register file, but the placement and the
tree came out different throughout. The layout tool read the final layout as
met (setup +42.7 ps, hold +12.1 ps in ``func``, make top-route-gate), while
the final stage's timing tool (OpenROAD), which read r28 within 1.3 ps of
sign-off, did not.

===============================  =====================  =====================
Reading, final stage's tool      Run r28                Run r29
===============================  =====================  =====================
Setup before sizing (SS)         -3.37 ps               -8.10 ps
Hold before sizing (FF)          +11.65 ps              -6.48 ps
Cells resized for setup          167                    7
Setup after swaps (SS)           +3.00 ps               -5.62 ps
Hold after swaps (FF)            +11.65 ps              -6.48 ps
===============================  =====================  =====================

Of the ingress ports' capture registers, 91 miss hold at FF (39 on lane 3,
31 on lane 2 and 21 on lanes 0 and 1) and 15 miss setup at SS, all on lane
3; the worst paths of both kinds are among them. Sizing and swaps trade setup against hold on one endpoint, so
their sum bounds what they can reach. On run r29 six endpoints of lane 3
have a sum of setup and hold slack below zero (worst
``g_ingress[3].u_port.capture_data[20]``, -3.56 ps setup and +2.03 ps hold,
sum -1.52 ps), so no sizing or swap can meet both.

The input delay of the ingress ports counts from the register nearest the
mean clock arrival, a VOQ register of the request crossbar. That register
and the lane 3 capture registers share the tree down to ``clkbuf_10_5_0``.
Below it the capture registers are reached through a stage of long wire
(``clkbuf_12_2__f`` to ``clkbuf_13_0_0``, 50.6 ps at SS and 43.8 ps at FF),
while the reference register is reached through cells and a clock gate.
Wire delay changes little between the corners, so the capture registers are
clocked 78.8 ps before the reference at SS (603.0 against 681.8 ps, which
costs setup) and 70.1 ps after it at FF (458.4 against 388.3 ps, which
costs hold). The 5% derates, which get no common-path credit against the
reference pin, add to both. Hold buffers carry the data path's delay in
cells, whose delay at SS is about twice that at FF, so every buffer that
mends hold takes twice its delay from setup.

3 Decision
==========

The tree's shape on lane 3 follows from the placement, which changes with
any change to the netlist, so a new run of the flow cannot be relied on to
keep run r28's closure. The fix is therefore made as an ECO of the frozen
design: run r28's final layout keeps every cell in place, and the served
flip-flop and four gates are added to it (``eco/reg_replay.tcl``, run r30).

4 Not checked
=============

Sign-off did not run on run r29's layout. Its figures are those of the
final stage's timing tool and the layout tool's gate.
