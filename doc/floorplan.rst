=====================================
Flagstaff-AMF slice partition layout
=====================================

1 Design
========

The slice partition ``amf_slice`` is hardened once and placed eight times at
the top level, in two columns of four beside the central spine. The west
column holds the slice as built (R0) and the east column mirrored copies (MY),
so the master slice has all its pins on its east edge, which faces the spine.
Its seven macros stand in columns against the west edge, with their pins
turned east towards the logic. The slice routes on M2 to M6, and M6 carries
its supply pins.

The floorplan below is built by script from the synthesized netlist. Macros
are found by their cell names and ports by their names, so a new netlist goes
through without edits. Figures marked as measured come from the first full
netlist of the slice (25,445 cells, 7,975 registers).

2 Outline
=========

The core is sized so that the netlist's standard cells and the macros fill 63%
of it when the floorplan is made, before scan, taps and repair add cells. Its
height over its width is kept at 0.912, the ratio of the first estimate of
125 x 114 um, so that four slices and three channels fit the die's height.
The height is rounded to whole rows of 0.27 um and the width to whole sites
of 0.054 um. A margin of 1.08 um (four rows) lies between core and die on
every side.

The derivation for the first netlist is given below.

=================================  ===================  ===============
Quantity                           First netlist        First estimate
=================================  ===================  ===============
Standard cells of the netlist      4,157 um2            4,500 um2
Macros (LEF outlines)              4,418 um2            4,420 um2
Core for 63%                       13,611 um2           14,200 um2
Core rows and sites                413 x 2,260
Core                               122.04 x 111.51 um
Die                                124.20 x 113.67 um   125 x 114 um
Start utilization                  63.01%               63%
=================================  ===================  ===============

Scan widens each flip-flop by 0.27 um (0.073 um2), and repair and the port
buffers add the rest. After detailed placement the cells, taps and macros fill 69.4%
of the core (measured).

3 Macros
========

3.1 Columns
-----------

Three columns of large macros stand against the west edge of the core, flush
with its north edge. The two westmost columns hold the data macros, two each,
and the third holds the tag macro, nearest the logic, because its outputs
pass the tag compare before the way select. The register files of the pending payload
stand in a fourth, short column at mid-height, beside the pending table. The
strip of about 27 um below the columns holds logic.

The two data macros of a column stand 1.08 um apart. A macro's lowest pins
lie 48 nm above its edge, and with the macros abutted the first route left
two M4 spacing faults between such a pin and the obstruction of the macro
below.

Every macro is mirrored (MY), so that its pins, which the LEF puts on the
macro's west edge, face east. The data macros are assigned to the columns in
the order of their instance names. The placement for the first netlist is
listed below; positions are the lower-left corners in um.

=====================  ======  ========  ======  ======  =========================
Macro                  Count   Column    x       y       Note
=====================  ======  ========  ======  ======  =========================
``fakeram_256x64``     2       1         1.080   28.560  ways 0 and 1, south first
``fakeram_256x64``     2       2         24.192  28.560  ways 2 and 3, south first
``fakeram_256x128``    1       3         47.412  28.560  tags
``fakeregfile_32x46``  2       4         70.632  38.928  payload, 2.16 um apart
=====================  ======  ========  ======  ======  =========================

3.2 Grid and channels
---------------------

Each macro's y position is a multiple of 0.048 um, so that the centre of every
M4 pin lies on an M4 track. Each x position is a multiple of 0.108 um, common
to the site and the M1 and M3 pitches. Columns repeat every 23.2 um before
that rounding, which leaves channels of 6.4 to 6.5 um on the pin side of each
column.

Each channel holds a keep-out of 1.08 um on both sides and about 4.3 um of
rows between them. The rows are kept for the pin access of the macro column to
the west and for its hold buffers. A fakeram input needs 50 ps of hold at
every corner, about five buffers, so the 74 inputs of a data macro need about
370 buffers, some 32 um2, against 180 um2 of rows beside it. A soft blockage
over each channel keeps the global placer's logic out, and leaves the rows to
the repairs after the clock tree.

4 Pins
======

All signal pins lie on the east edge, on M4 and M6 in turn, on the tracks of
their layer. The outputs and the test pins take the south half, the inputs the
north half, and ``clk`` stands alone at mid-height on M6. Each half is divided
among its groups in proportion to their pins, with 1.08 um between groups and
2.16 um free at each corner.

The groups, from south to north, are listed below with their spans for the
first netlist, in um from the die's south edge.

===================  ============================================  =====  ===============
Group                Ports                                         Pins   Span (um)
===================  ============================================  =====  ===============
Scan and test        ``scan_en``, ``test_mode``, ``scan_in``,      10     2.27 to 4.30
                     ``scan_out``
Acknowledge output   ``ack_valid``, ``ack_data``,                  99     5.63 to 27.76
                     ``ack_credit``
Memory request       ``mreq_valid``, ``mreq_data``,                113    29.05 to 54.35
output               ``mreq_credit``
Reset                ``rst_n``                                     1      55.64
Clock                ``clk``                                       1      56.85
Response input       ``rsp_valid``, ``rsp_data``, ``rsp_credit``   73     58.00 to 72.25
Request input        ``req_valid``, ``req_data``, ``req_credit``   133    73.55 to 99.66
Put, fence, flush    ``put_valid``, ``put_addr``, ``put_done``,    54     100.91 to 111.44
and threshold        ``gen_switch``, ``flush``, ``gen_threshold``
===================  ============================================  =====  ===============

Mirroring about the vertical axis leaves every y position as it is, so the
pins of an east copy stay on the same M4 and M6 tracks when the slice is
placed on a common grid of the two pitches (0.192 um).

5 Power grid
============

The slice grid is fed from above through its M6 straps, which are its supply
pins. M1 rails run along the rows, doubled by M2 rails that carry the vias up
to M5. M5 straps run over the logic and, at a finer pitch, over the macros,
whose supply lies on M4 stripes. The straps alternate VDD and VSS, VDD first.

The grid definition is listed below. Offsets count from the core's lower-left
corner, or from the macro's for the macro straps.

=====  =====================  ========  ==========  ========  ========  =========================
Layer  Use                    Width     Spacing     Pitch     Offset    Vias
                              (um)      (um)        (um)      (um)
=====  =====================  ========  ==========  ========  ========  =========================
M1     rails on the rows      0.018                 0.54                to M2
M2     rails on the rows      0.018                 0.54                to M5
M5     straps over logic      0.120     0.072       10.8      2.70      to M6
M5     straps over macros     0.312     0.072       2.16      0.54      to the macros' M4, to M6
M6     straps, supply pins    0.288     0.096       5.4       2.70
=====  =====================  ========  ==========  ========  ========  =========================

The vias onto the macros' M4 supply pins take the pins' height, 0.096 um,
from the via generator. That is four times the least M4 width, and the deck
bars an M4 shape whose vertical width is an even multiple of it (rule
M4.W.3). The power stage therefore draws each such via again with its M4
shape cut back by 0.024 um at the top, to 0.072 um: the edges stay on the
M4 grid and the cuts keep 0.012 um of M4 above them, where rule V4.M4.EN.1
asks for 0.011 um. The stage stops if a redrawn via would keep less. Run
r18 redrew 5,388 vias of one kind in the slice.

From the pitches, a pair of M5 straps covers about 8 of the 225 M5 tracks of
a pitch over the logic (4%), and a pair of M6 straps about 15 of the 84 M6
tracks of its pitch (18%). Over the macros a pair of the wider M5 straps
takes about 16 of 45 tracks, where M5 carries little signal, since the macro
buses cross the columns on M6. The static drop at 1.25 times the hit-storm
power sets these pitches, against the slice's limit of 0.8% at the measured power.

6 Taps and keep-outs
====================

``TAPCELL_ASAP7_75t_R`` serves as tap and as end cap, so every row piece,
the short ones in the channels included, has a tap at each end. Inside the
rows the taps are placed for a distance of 25 um. After detailed placement no cell lies further
than 12.5 um from a tap on either of its wells (measured), against the kit's
30 um.

Every macro keeps 1.08 um free of rows on each side. No row piece lies west
of the first column or north of the columns, so no short row is left beside a
macro without a tap.

7 Scan
======

After the power grid, every flip-flop of the netlist is replaced by the scan
flip-flop of the same drive and threshold voltage. The replacement keeps the
instance's name and its D, CLK and QN nets, takes SE from ``scan_en``, and
holds SI low on a single tie cell until the chains are stitched after the
first global placement. That tie and its net are kept from repair, so they
carry no buffers. The map is listed below.

==================  ==================
Netlist flip-flop   Scan flip-flop
==================  ==================
``DFFHQNx1``        ``SDFHx1``
``DFFHQNx2``        ``SDFHx2``
``DFFHQNx3``        ``SDFHx3``
==================  ==================

ASAP7 scan flip-flops have only QN, so the chains will invert from stage to
stage. The repair after global placement lifts the functional hold on
``scan_en`` and ``test_mode`` for its own run, so that both get buffer trees
for shift.

8 Stages and results
====================

Each stage reads the database of the one before it and writes its own
database and DEF, so that any stage can be run again alone. The stages are
the floorplan, the power grid, the scan replacement, global placement (timing
driven) and detailed placement, which adds the port buffers, repairs slew,
capacitance and fanout, and legalizes. Timing is read at the slow corner
(SS, 0.63 V, 100 C) on wires estimated from the placement, with the
functional constraints and their derates, ideal clocks, and the scan
flip-flops and clock gates in place.

The results of the first full netlist are listed below. They rest on the
macros' typical-only views, so they are estimates.

=====================  ================  ==================
Figure                 Global placement  Detailed placement
=====================  ================  ==================
Cell area (um2)        4,898.6           4,947.1
Utilization            69.1%             69.4%
Worst setup slack      +8.3 ps           +9.5 ps
Total negative slack   0                 0
=====================  ================  ==================

A global route of the placed slice on M2 to M6, made as a probe and not a
stage, used 24% of the routing resources with no overflow and kept the worst slack
at +8.8 ps. Its tightest spot, at the pins of the register files, was at 89%
of what detailed routing can fill.

The floorplan check holds the placed slice to the rules of this document:
start utilization, routing and supply layers, pin edges, pin layers, the clock
at mid-height, macro orientation, macros on the M4 tracks, keep-outs, and scan
flip-flops with their enable fed from ``scan_en``.

9 Abstract
==========

The placed slice is written for the top level as a LEF abstract, with every
layer in use closed over the outline but its pins, and as a Liberty timing
view at each of the slow, typical and fast corners. Each view is written in a
session of its own with only its corner loaded. The views are written from a
copy of the functional constraints without the port drivers, which would
otherwise be counted into every arc. The clock is still ideal in these views,
so the top must not balance its tree against them.
