==================================
Flagstaff-AMF integration notes
==================================

1 Design
========

Flagstaff-AMF answers remote test-and-set and fetch-or requests from four
128-bit ingress ports, locally where a cached copy of the word already holds
the bits, and forwards every other request to host memory over two ports. It
is delivered as one hard block, ``amf_top``, built in ASAP7 for 1.2 GHz around
eight placed copies of the hardened slice partition ``amf_slice``.

1.1 Outline
-----------

The outline is the smallest 2:3 rectangle that holds two columns of four
slices beside a central spine and two edge strips (top floorplan, section 2),
derived from the outline of the routed slice (run r08). Coordinates in these
notes are taken from the lower-left corner of the block in R0. The figures of
the outline are listed below.

======================  ==================================================
Item                    Value
======================  ==================================================
Block outline           377.46 x 566.19 um (213,714 um2)
Slice outline           125.496 x 114.48 um, west column in R0 at
                        x = 13.08 um, east column in MY at x = 238.884 um
======================  ==================================================

The abstract obstructs M1 to M9 over the whole outline (runs r25 and
r27), so the chip reaches the block only at its edge pins and its bump
pads.

1.2 Pins
--------

Signal pins stand on the boundary at a step of 0.096 um. On the west and east
edges they alternate between M4 and M6 in windows centred on the five
crossings of a slice column (the south end margin, the three channels and the
north end margin), so that the port registers in the edge strips reach the
spine between the slices. On the north and south edges they are on M5,
centred on the spine. Pins run from south to north, or from west to east, in
lane order and within a lane as valid, data from bit 0, ready.

The port groups are listed below with the centre of each window and the span
of its pin centres, as the floorplan places them for the current slice
outline.

=====  ============  ======  ====  ===========  ================  ===========================================
Edge   Crossing      Layers  Pins  Centre (um)  Span (um)         Ports
=====  ============  ======  ====  ===========  ================  ===========================================
west   south margin  M4, M6  194   y 18.68      y 9.4 to 27.9     ``ack0_*``, ``ack1_*``
west   channel 1     M4, M6  130   y 156.70     y 150.5 to 162.9  ``ing0_*``
west   channel 2     M4, M6  261   y 283.03     y 270.5 to 295.5  ``ing1_*``, ``clk``, ``ing2_*``
west   channel 3     M4, M6  130   y 409.37     y 403.2 to 415.6  ``ing3_*``
west   north margin  M4, M6  194   y 547.44     y 538.2 to 556.7  ``ack2_*``, ``ack3_*``
east   channel 1     M4, M6  130   y 156.70     y 150.5 to 162.9  ``hm0_req_*``
east   channel 2     M4, M6  164   y 283.03     y 275.2 to 290.8  ``hm0_rsp_*``, ``hm1_rsp_*``
east   channel 3     M4, M6  130   y 409.37     y 403.2 to 415.6  ``hm1_req_*``
north  spine         M5      87    x 188.73     x 184.6 to 192.9  ``pf_*``, ``pf_done_*``
south  spine, west   M5      83    x 184.22     x 180.3 to 188.2  ``reg_req``, ``reg_write``, ``reg_addr``,
                                                                  ``reg_wdata``, ``reg_ack``, ``reg_rdata``
south  spine         M5      3     x 188.73     x 188.7 to 188.8  ``reg_rst_n``, ``reg_clk``, ``rst_n``
south  spine, east   M5      34    x 190.89     x 189.3 to 192.5  ``scan_en``, ``test_mode``, ``scan_in``,
                                                                  ``scan_out``
=====  ============  ======  ====  ===========  ================  ===========================================

``clk`` enters on the west edge on M4 at y = 283.02 um, in the middle of the
window of the middle channel, between the pins of ingress lanes 1 and 2 and
within 0.08 um of mid-height, where the longest path of the clock tree is
shortest (interface specification, section 2). ``clk`` is also the
shift clock, so in shift mode the scan clock of chains 0 to 14 enters on the
west edge as well. ``reg_clk``, ``rst_n`` and ``reg_rst_n`` stay in the middle
of the south edge. Layouts up to run r25 had ``clk`` on the south edge.

2 Bump map and supply nets
==========================

Supply enters only at a bump array over the die, and the block has no ring
and no other supply pin. The array is centred on the die at a pitch of 50 um,
with 8 columns at x = 13.73 + 50k um (k = 0 to 7) and 12 rows at
y = 8.095 + 50j um (j = 0 to 11). Whole columns alternate between the nets,
VDD first at the west. The columns and their nets are listed below.

=====  ============  ======================================  =====
Net    Columns k     Column centres x (um)                   Bumps
=====  ============  ======================================  =====
VDD    0, 2, 4, 6    13.73, 113.73, 213.73, 313.73           48
VSS    1, 3, 5, 7    63.73, 163.73, 263.73, 363.73           48
=====  ============  ======================================  =====

Each bump is taken as a 16 um square pad. M9 is split into one region for
each column, bounded midway between columns and filled with straps of the
net of the column, 1.9 um wide at a pitch of 3.0 um. The supply pins are the
pieces of these straps under each pad, at least five a pad, which the power
stage checks. The chip must connect a bump of the right net to each of the
96 pads, so the block is placed with its pad centres on the bump grid of the
chip. A mirrored placement swaps the nets of the columns (MY puts a VSS
column at the west edge), and the views were checked in R0 only.

The supply figures are listed below.

===========================  ===================================================
Item                         Value
===========================  ===================================================
Nominal supply               0.70 V at TT, the power corner of sign-off
Timing corners               SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
Power, hit-storm workload    462.95 mW at TT, each slice 53.63 mW (run r25)
Mean current                 0.66 A, or 13.8 mA a bump on each net
Static drop limit            1.6% (11.2 mV) at measured power
===========================  ===================================================

The drop analysis of sign-off takes each pad as an ideal source, so the drop
in the bumps and package of the chip comes on top of that in the block.

3 Clocks, resets and modes
==========================

The uncertainty covers jitter and the skew that the tree leaves (timing
constraints, section 2). The clocks are listed below.

===========  =====  ===========  ===========  =================  ================
Clock        Edge   ``func``     ``shift``    Setup uncertainty  Hold uncertainty
===========  =====  ===========  ===========  =================  ================
``clk``      west   833 ps       10,000 ps    25 ps              8 ps
``reg_clk``  south  10,000 ps    10,000 ps    25 ps              8 ps
===========  =====  ===========  ===========  =================  ================

The clocks are asynchronous in both modes. The crossings between them lie
inside the block and land on a synchronizer or on data that a synchronized
handshake holds, within one core period. Cells and nets are derated by 5%
early and late, and the slices' memories, which have a typical view only, by
10% in flat timing.

In ``func`` the chip must hold ``test_mode`` and ``scan_en`` at 0. In
``shift`` both are held at 1, which keeps the clock gates open and each scan
flip-flop on its scan input. No capture mode is constrained, so a capture
cycle (``test_mode`` at 1, ``scan_en`` at 0) is not timed by sign-off.

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously at the pin
and released through a two-stage synchronizer in the clock that they reset.
Each has an input delay of 0, at most 833 ps from its pin to its synchronizer
and no hold check. A core reset empties the core and clears the registers,
and the valid and ready outputs of ``clk`` are low from the first edge of
``clk`` with ``rst_n`` low until at least two cycles after it rises. A register
reset abandons an access in progress and touches nothing else. Each reset is
defined with the other clock running (interface specification, section 7),
so the chip keeps both clocks running through either one.

4 Port budgets
==============

The budget of a port is the part of the cycle that the chip takes, before the
pin for an input and after it for an output. Budgets count from the mean
clock arrival of the registers of the block. Each delay is set against the
clock pin of the register nearest the mean at all corners, which the helper
``at_mean_arrival`` of the sign-off tool chooses on the layout being timed.
The minimum delays are 0. The budgets of the interface specification,
section 2, are listed below with the share that the block keeps, from which
its 25 ps of setup uncertainty is taken.

=================  ===========  =======  ========  ==========  ========================================
Interface          Clock        In (ps)  Out (ps)  Block (ps)  Ports
=================  ===========  =======  ========  ==========  ========================================
Ingress            ``clk``      540      540       293         ``ing<p>_valid``, ``ing<p>_data`` in,
                                                               ``ing<p>_ready`` out
Acknowledge        ``clk``      -        335       498         ``ack<p>_valid``, ``ack<p>_data``
Host memory        ``clk``      375      375       458         ``hm<k>_req_*``, ``hm<k>_rsp_*``
Put/fence          ``clk``      415      415       418         ``pf_*``, ``pf_done_*``
Register           ``reg_clk``  5,000    5,000     5,000       ``reg_req``, ``reg_write``, ``reg_addr``,
                                                               ``reg_wdata`` in, ``reg_ack``,
                                                               ``reg_rdata`` out
Test, chains 0-14  ``clk``      417      417       416         ``scan_in[14:0]``, ``scan_out[14:0]``,
                                                               ``test_mode``, ``scan_en``
Test, chain 15     ``reg_clk``  5,000    5,000     5,000       ``scan_in[15]``, ``scan_out[15]``
=================  ===========  =======  ========  ==========  ========================================

In ``shift`` each port has 3,000 ps each way against the 10 ns period.

A chip register that launches into an input must be clocked at the mean
arrival of the block, with its clock-to-output and wire within the input
budget. A chip register that captures an output, clocked in the same way,
must need no more than the output budget for its wire and setup, and its hold
time less its wire must not exceed 0 ps.

Each input, clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_L``
and each output as loading 4 fF. The chip must drive each input at least as
strongly and keep the load of each output, wire included, within 4 fF. On the
layout of run r25 the inputs loaded their drivers with 5.26 fF at the median
and 15.53 fF at most (``hm0_req_ready``).

The hand-off timing view does not name the mean arrival. It gives the arcs of
each port against the ``clk`` pin with the clock insertion of the block
inside them, and a timer that reads it with an ideal chip clock takes the
``clk`` pin to be early by that insertion. The clock tree of the chip must
therefore reach ``clk`` of ``amf_top`` earlier than the interface registers of
the chip by the insertion. The views of run r27 give it as the clock tree
path arcs of ``clk``, listed below at the smallest input transition of
their tables (rising and falling edge at the pin).

=======================  ===============  ===============
Arc of ``clk``           SS (ps)          FF (ps)
=======================  ===============  ===============
min_clock_tree_path      483.7 / 525.6    303.0 / 318.1
max_clock_tree_path      576.6 / 627.1    372.7 / 393.5
=======================  ===============  ===============

5 Scan chains and test ports
============================

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]`` on
the south edge. Chain 15 holds the ``reg_clk`` flip-flops and chains 0 to 14
the ``clk`` ones. On each chain the chains of the slices come first and the
flip-flops of the top follow. The chains are listed below.

========  ===========  ============  ==================
Chains    Clock        Slice chains  Bits on run r31
========  ===========  ============  ==================
0 to 12   ``clk``      2 each        6,285 or 6,286
13, 14    ``clk``      3 each        8,360 and 8,361
15        ``reg_clk``  none          85
========  ===========  ============  ==================

Shift runs at 10 ns on both clocks with ``test_mode`` and ``scan_en`` at 1.
The shift clock of chains 0 to 14 is ``clk`` on the west edge, and that of
chain 15 is ``reg_clk`` on the south edge. A chain may invert its data, and on
run r31 chains 1, 3, 5, 7, 9, 11, 14 and 15 did. Chain 0 holds the register
replay ECO's served flip-flop, ahead of ``u_reg_file.done``, and is one bit
longer than on the layout before the ECO. The length and polarity of each
chain are those that the shift test (``make top-scan-shift``) reports for
the layout. The two reset synchronizers' flip-flops lie on no chain, and the
shift test fails on any other flip-flop that does. In ``func`` the test ports
carry no data and ``scan_in`` may be tied to 0.

6 Hand-off views
================

6.1 Views
---------

The views handed off are those of the release run r31 (commit 306944c).
The slice's come from its final layout, and the top's from its final layout
with the register replay ECO (``build/amf_top_eco``), so they hold the served
flip-flop and its gates. ``make handoff`` gathers the views of each level into
``build/handoff/amf_top/`` and ``build/handoff/amf_slice/``, and the MANIFEST
of each names the layout that its views come from. The files of a level are
listed below.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``<level>.gds``             layout, at the top with the slices merged
``<level>.lef``             abstract
``<level>_<corner>.lib``    timing views at SS, TT and FF
``<level>.v``               final netlist
``<level>.spef``            parasitics of the one extraction model, for all
                            three corners
``<level>.<mode>.sdc``      constraints of ``func`` and ``shift``
``MANIFEST``                commit, layout, size and SHA-256 sum of each file,
                            written last, so that a folder without it is
                            incomplete
==========================  ==================================================

The constraint files source the SDC helper of the sign-off tool for
``at_mean_arrival``, so they are read where that helper is installed.

``make handoff-check`` reads the abstract of ``amf_top`` and one timing view
in a small chip, once at SS and once at FF, times a path into ``ing0_data[0]``
and one out of ``ing0_ready``, and compares the FF arcs with the SS arcs. It
passes only when both sessions report no failure. The small chip holds the
block in R0 with a 20 um margin, a ``DFFHQNx1_ASAP7_75t_L`` 2 um west of each
pin, an ideal 833 ps clock and wires estimated from placement. ``make
handoff-check-bad`` fails, as it must, on an abstract without ``clk``.

``make handoff-replay`` builds the bench of the verification plan with the
hand-off netlists of the top and the slice, the cells' Liberty functions
and the macros' models, and runs its held-access test ``reg_held_reset``
without delays. It passes only on ``BENCH PASS``. ``make
handoff-replay-bad`` runs the same test on the netlist of the top's layout
before the ECO, and passes only when the test fails there on an access
carried out again after a core reset. ``make handoff-replays`` builds both
benches side by side and runs both.

6.2 Readings
------------

The check ran on the views of run r31, made by ``make handoff`` in the
release build from a clean checkout of commit 306944c. ``clk`` stands on the
west edge (M4, x = 0.042 um, y = 283.020 um). Both sessions read the views of
the block without a warning and passed all rules, 8 at SS and 9 at FF, and
``make handoff-check-bad`` failed on the abstract without ``clk``, as it must.
The readings are listed below.

=========================  ================================================
Item                       Reading, run r31
=========================  ================================================
macro                      class BLOCK, 377.460 x 566.190 um
signal pins                1,540, with the supplies VDD and VSS
pins by layer              M4 667, M5 207, M6 666
pins by side               west 909, east 424, south 120, north 87
cell area of the view      101,024.6 um2, 0.47 of the footprint
arc sets                   3,042, the same at SS and FF
inputs without an arc      22
=========================  ================================================

The slacks in the small chip are given below.

========================================  ========  ========
Path                                      SS (ps)   FF (ps)
========================================  ========  ========
flip-flop to ``ing0_data[0]``, setup      619.7     714.3
flip-flop to ``ing0_data[0]``, hold       199.2     121.1
``ing0_ready`` to flip-flop, setup        694.0     780.3
``ing0_ready`` to flip-flop, hold         182.8     92.9
========================================  ========  ========

The inputs without an arc are the reserved fields ``ing<p>_data[105:104]``,
``hm<k>_rsp_data[69:64]`` and ``pf_data[41:40]``, which nothing reads, and the
chip drives them to 0 (interface specification, section 3).

The cell area of the view is that of the cells alone, so a chip synthesis that
reads it counts the block at less than half its footprint. The view leaves out
exceptions with ``-through`` or ``-to``, such as the setup exception to the
slices' ``scan_in`` pins and the bounds between the clocks, so it can be
tighter than sign-off on those paths. The view of each corner must be read in
a session apart. With the SS and FF views in two scenes of one OpenROAD
session the FF paths took the insertion of the SS view, and the capture hold
of the slice at FF read -16.4 ps that way against +49.1 ps alone.

The integrator check did not read the TT view, ``reg_clk``, the GDS, the
SPEF, the netlist or the constraint files. The small chip has no routing,
clock tree or placed I/O, and sign-off has not been run on the hand-off.

On run r31 the held-access test passed on the hand-off netlists, with 25
accesses swept across a core reset. On the frozen netlist it failed on 61
checks, as it must. LIMHI of region 6 read 0x80000011 after a core reset two
``reg_clk`` cycles after its held write was acknowledged, FOR requests to
that region reached host memory, and GENTH read 100 where it must read 512.
The two benches took 27 minutes to build side by side, and 9 seconds each
to run.

7 Open items
============

The top does not sign off, while the slice does (SIGNOFF PASS amf_slice on
run r31). The top's run ended SIGNOFF OPEN with the drop open, 29 checks
passed. The top is run r28's frozen layout with the register replay ECO,
which adds the served flip-flop, on scan chain 0, and four gates to the
register file. On run r31 the ECO's sign-off met setup (+3.0 ps at SS) and
hold (+11.6 ps at FF) and passed lvs, drc, power, electrical, equiv, rtl,
frozen and the function checks, and the drop read 1.63% on VDD against
1.6%. The rows of the sign-off pending list are listed below, each with
the run that gave its figure.

============================  ==============================================  ============  ========
Item                          Figure                                          Limit         Run
============================  ==============================================  ============  ========
Flat timing of the top        hold -4.4 ps at FF on ``ing3_ready``, -1.7 ps   met           r31
                              on ``ing1_ready``; -0.3 ps before the ECO,
                              which moves the reference register
Static drop of the top        1.63% on VDD at the east end of the spine's     1.6%          r31
                              rows (r27: 1.58% on VSS)
CI duration                   4166 s for the landing of commit 3ef6d1f        30 minutes    r30
Equivalence of the routed     eqcheck undecided: cloned clock gates           proved        r28
top by eqcheck
Skew of the top's flip-flops  78.5 ps at SS by make top-clock                 41.7 ps       r31
Placed setup of the slice     -9.5 ps at SS, +18.1 ps once routed             met           r27
Placed setup of the top       -7.2 ps at SS                                   met           r27
============================  ==============================================  ============  ========
