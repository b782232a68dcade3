=====================
Top-level floorplan
=====================

1 Arrangement
=============

``amf_top`` places its eight ``amf_slice`` partitions in two columns of four
beside a central spine. The west column holds slices 0 to 3 as built, with
their pins on the east edge, and the east column holds slices 4 to 7 mirrored
about the vertical axis, so that the pins of every slice face the spine.
Slices 0 and 4 stand at the south end. Host-memory port 0 serves the west
column and port 1 the east column.

The regions of the die are listed below from west to east.

==================  ===========  =================================================
Region              Width (um)   Contents
==================  ===========  =================================================
West strip          10           ingress capture registers, ``ing<p>_ready``
                                 registers, acknowledge output registers
Halo                2            no rows, wires only
West column         slice        slices 0 to 3, plain channels between them
Spine               about 70     steering, queues, crossbars, put/fence port at
                                 the north end, register port, test ports and
                                 clock entry at the south end
East column         slice        slices 4 to 7, mirrored
Halo                2            no rows, wires only
East strip          10           host-memory request and response registers
==================  ===========  =================================================

Rows stand only in the strips and the spine. The halos, the channels and the
end margins beside the columns carry wires alone, so the wires between a
strip and the spine cross a column only through its three channels and the
margins above and below it.

2 Outline
=========

The outline is derived from the slice outline, the strips, the spine and the
channels, and is recomputed whenever the slice's abstract changes. It is the
smallest 2:3 rectangle, taller than wide, that holds both of the following.

* Across, a core margin, a strip, a halo and a slice on each side of the
  spine, with the spine at its least width of 100 um.
* Up, a core margin and an end margin of 12 um at each end, four slices and
  three channels of at most 12 um.

With ``w`` and ``h`` the slice outline, these give

* column width ``c = 1.08 + 10 + 2 + w``
* slice pitch ``p`` = ``h + 12`` rounded down to 0.192 um, the grid common to
  the M4 and M6 tracks, on which the slices stand so that their pins meet the
  top's tracks
* least width ``W0 = 2c + 100``
* least height ``H0 = 2 (1.08 + 12) + 3p + h``
* die width ``W`` = the larger of ``W0`` and ``H0 / 1.5``, rounded up to
  0.54 um (ten sites), and die height ``H = 1.5 W``, which falls on the row
  grid

The spine takes what the aspect adds to the width, and the end margins what
it adds to the height. The least width of the spine was 60 um in the plan.
The first global routes of a 70 um spine overflowed on 15% of the die,
because the crossbars' vertical buses filled M3, M5 and M7 in the spine and
spilled onto M7 over the slices, where no horizontal layer leads back to the
spine. At 100 um the global route has no overflow. The figures of the plan
and of the routed slice (run r08) are these.

===========================  ==================  ==================
Figure                       Planned slice       Routed slice
===========================  ==================  ==================
Slice outline (um)           125 x 114           125.496 x 114.48
Column width ``c`` (um)      138.08              138.576
Slice pitch ``p`` (um)       125.952             126.336
Channel (um)                 11.952              11.856
Least width ``W0`` (um)      376.16              377.152
Least height ``H0`` (um)     518.016             519.648
Die (um)                     376.38 x 564.57     377.46 x 566.19
Spine (um)                   100.22              100.308
End margins (um)             about 35.3 each     35.208 and 35.334
===========================  ==================  ==================

The width now binds, so the end margins take what the aspect adds to the
height. They hold no rows, and leave room for the acknowledge and put/fence
wires that cross the columns there.

3 Pins and crossings
====================

Each column has five crossings for the wires between a strip and the spine,
the south margin, the three channels and the north margin. The pins of the
west and east edges stand in windows centred on these crossings, in lane
order within each window, on M4 and M6 alternately at a step of 0.096 um.

===========  ===============  ==========================================
Edge         Crossing         Ports
===========  ===============  ==========================================
West         south margin     ``ack0_*``, ``ack1_*``
West         channel 1        ``ing0_*``
West         channel 2        ``ing1_*``, ``ing2_*``
West         channel 3        ``ing3_*``
West         north margin     ``ack2_*``, ``ack3_*``
East         channel 1        ``hm0_req_*``
East         channel 2        ``hm0_rsp_*``, ``hm1_rsp_*``
East         channel 3        ``hm1_req_*``
===========  ===============  ==========================================

The ingress lanes take the channels, nearest the middle of the spine, because
their requests are steered within the next cycle to the queues of every
slice along the whole spine. The acknowledge ports take the end margins,
because their last hop from the spine's select registers to the output
registers has a whole cycle. Channel 2 carries 260 ingress wires, about a
third of its horizontal tracks on M2, M4 and M6.

The put/fence port stands on the north edge and the register port, test
ports, clocks and resets on the south edge, all on M5 and centred on the
spine. The clocks and resets sit in the middle of the south edge, the
register port west of them and the test ports east of them. Each port's edge
follows the interface specification, section 2.

The top routes signals on M2 to M7, with M7 vertical and M6 horizontal, and
clocks on M4 to M7. M8 and M9 carry power only.

4 Strips and spine
==================

The registers at a window's ports stand in the outer 6 um of the strip
beside the window, each in the row of its pin. They are found from the
netlist as the first registers behind an input, through at most two gates,
the last registers before an output, and the clock gates that drive them. The floorplan places
and holds them rather than fencing them, because the layout tool puts every
buffer that it adds to a net into the region of the net's driver. Fenced
capture registers therefore kept the buffer trees of their crossing nets in
the strip, and free ones slid into the spine, away from their pins. Each
register's slot is as wide as its scan twin, which takes its place when the
scan flip-flops are swapped in.

Soft blockages cover both strips, so that the global placer keeps spine logic
out of them, while the inner 4 um stays open to the buffers and clock cells
that later steps add beside the registers.

The region table is held in a region of the spine centred on channel 2. It
is read in every cycle by the steering logic of all four lanes, and left at
the south end with the register port it drew the region checks there, so the
steering paths ran down the spine and back.

5 Power grid
============

5.1 Bump map
------------

Supply enters only from a bump array at a pitch of 50 um in both directions,
with the first bump centre 25 um from the die's lower-left corner. Whole
bump columns alternate between the nets, VDD first, so that each M9 strap
under a column carries a single net. A bump is taken as a 16 um pad, and a
column or row is kept only where its pad lies inside the die.

==========  =========================  ==============  =======
Net         Column centres x (um)      Rows y (um)     Bumps
==========  =========================  ==============  =======
VDD         25, 125, 225, 325          25 to 525       44
VSS         75, 175, 275               25 to 525       33
==========  =========================  ==============  =======

The power stage writes the bump centres to ``reports/bumps.csv`` in the build
folder of the top, one row for each bump. The supply pins of the top are the
bump pads themselves: at each bump, the pieces of the M9 straps under the
16 um square of its pad, five or more of them (the stage stops otherwise).
The drop analysis therefore feeds each net at its bumps only, as the
architecture's power grid section has it, and not along whole straps.

5.2 Grid
--------

The grid is listed below. Offsets are those of a strap's centre line from
the core's lower-left corner.

=====  ==========  ===========  ===========  ==========  =========================
Layer  Direction   Width (um)   Pitch (um)   Offset      Use
=====  ==========  ===========  ===========  ==========  =========================
M1     horizontal  0.018        rows         rows        rails of the strips and
                                                         the spine
M2     horizontal  0.018        rows         rows        rails over the M1 rails
M7     vertical    0.544        10.24        2.93        VDD and VSS in pairs,
                                                         0.256 um apart
M8     horizontal  1.9          6.0          2.0         straps across the core,
                                                         VDD and VSS 3.0 apart
M9     vertical    1.9          3.0          regions     all straps of one region
                                                         on its column's net
=====  ==========  ===========  ===========  ==========  =========================

M9 carries nothing but supply, so it is split into one region for each bump
column and filled with straps at 3.0 um (1.1 um apart). The bounds between
the regions lie at x = 60, 92, 150, 200, 250 and 316 um (the settings'
``m9_bounds``), so the regions are, from the left, VDD 1 to 60, VSS 60 to
92, VDD 92 to 150, VSS 150 to 200, VDD 200 to 250, VSS 250 to 316 and VDD
316 to 376 um. M9 spreads the current along the columns between the bumps;
across the die only M8 carries it, so M8 takes as much copper as its rules
allow at a gap of 1.1 um (width at most 2.0 um, and 1.0 um between wide
straps). The narrow VSS region at x = 75 um brings VDD's M9 within 16 um of
the west slices' midline, and the VSS region at x = 275 um reaches to 316 um,
past the east slices' midline at 301.6 um.

The drop analysis of sign-off draws a slice's current from the midpoint of
each of its M6 supply pins, so the slices' midlines carry all of it. The M7
straps therefore come in VDD and VSS pairs, and the power stage sets their
offset from the slices' midlines: each midline then lies within 0.26 um of a
pair's centre (run r18). The pairs take no more M7 tracks than straps 5.12 um
apart did.

The vias are listed below.

============  ===============  =============================================
Layers        Cut pitch (um)   Where
============  ===============  =============================================
M1 to M2      default          along the rails
M2 to M7      0.078            stacked, where an M7 strap crosses a rail of
                               its net in the strips and the spine
M6 to M7      0.078            where an M7 strap crosses a slice's M6 supply
                               pin of its net
M7 to M8      default          at every crossing of straps of one net
M8 to M9      0.114            at every crossing of straps of one net
============  ===============  =============================================

The V6 cuts take a pitch of 0.078 um because the design rules want 45 nm
between them, and the default via arrays leave 34 nm. The V8 cuts take
0.114 um so that the via arrays meet the wide-metal rules of M8 and M9. The
rails reach M7 through stacked vias, so that M3 to M6 carry no straps in the
spine and keep their tracks for the crossbars.

The platform gives M8 and M9 no resistance, so the grid sets 8.4e-3 and
8.9e-3 per um on them, the values of the extraction rules, for the flow's
own use. Sign-off takes the kit's sheet resistance, 0.401 ohm a square on M7
to M9.

The power stage checks that all shapes of VDD and VSS are connected, and the
check is repeated on the placed layout, where every cell must reach its
rails.

5.3 Static drop
---------------

Sign-off's drop analysis on run r15, with the earlier grid (M8 1.6 um at
10 um, four M9 straps of 1.6 um under each column, M9 straps as pins), read
4.85% on VDD and 4.76% on VSS, against 1.6%. A probe on the floorplan of run
r17, with only the slices' power (53.6 mW each), read 4.85% and 4.72% with
stock OpenROAD, which is what sign-off runs: the slices draw 429 of the top's
462 mW, and the analysis draws each slice's current at the midpoints of its
supply pins. The same probe with the grid above, fed at the bumps, read
2.08% on VDD and 1.90% on VSS. With the current spread along the pins (the
layout tool's own analysis) it read 0.95% and 2.45%; there the worst VSS
drop lies in the east slices, up to 48 um east of the last VSS region, since
no VSS column fits between x = 275 um and the die's east edge. The probe is
not a project check and is not committed; the figures of the layout are
sign-off's.

Sign-off on run r23, with the top's own cells, read 2.09% on VDD (14.6 mV
at the west slices' midline) and 2.33% on VSS (16.3 mV at a clock buffer in
the east strip, 92 um east of the last VSS column), both above 1.6%. The
project's map of each slice instance at 1.25 times hit-storm power reads
1.85 to 3.47% against 3%: the VSS rails of the west slices pass, the other
twelve rails do not (run r23). Same-net bump columns stand 100 um apart,
and across that span only M8 carries the current, at most a third of its
area for each net; the east edge lies 102 um from the last VSS column.

6 Clock tree, scan order and ECO
================================

The tree starts at the clock entry in the middle of the south edge and is
balanced against the slices' insertion, which their timing views give.
Once it is built, each top chain keeps its flip-flops, its head next to
``scan_in`` and its tail next to ``scan_out``, and its body is put in the
order of a walk down the tree, leaf by leaf. Neighbours in a chain then
share their clock path up to the leaf, and a shift needs hold buffers only
where the chain passes to another leaf. The tree's buffers and gates are
fixed once the tree is legal, because later legalisation in the crowded
edge strips moved them and lengthened their nets.

An ECO stage runs between routing and the final stage. It extracts the
routed wires, takes out the hold buffers of failing setup paths that feed
one load and are not driven by a port, repairs hold again on the extracted
wires with every other cell locked, and routes the changed nets. Hold
repair on global routes pads the ingress input paths more than the routed
clock needs, and the stage gives that delay back to setup. The figures of
each stage are in runs r13 to r17.

The final stage then swaps cells for their SLVT twins in three steps
(``flow/common/trim.tcl``, from run r24 on). A twin has the cell's
footprint and pins, so no wire changes. The stage writes the filled layout
as DEF and hands it to OpenROAD, which extracts it with the platform's via
resistances and times it at SS, TT and FF together. On run r23 the layout
tool's own extraction gave the long clock wires of the ingress capture
registers less delay than OpenROAD's, and read hold on those paths 11 ps
better at FF.

- Input paths within 2 ps of setup: cells on the path that are LVT and
  drive one load, mostly hold buffers, are swapped one at a time while the
  hold of the endpoint, and of every path through a swapped cell, stays at
  2 ps or more. A BUFx2 so swapped gives about 3.3 ps at SS for 1.3 ps at
  FF, where taking the buffer out would give about 1.9 ps at SS for each
  ps at FF.
- Capture registers of the input paths still short of the setup goal:
  the register itself takes its SLVT twin where the hold at the register
  and on the paths that it launches stays at 2 ps or more. On the worst
  ingress register of run r24 the twin gave 3.2 ps of setup at SS for
  0.2 ps of hold at FF. A twin loads its clock leaf differently and moves
  the other registers on that leaf, so the design is then timed in full,
  and every swapped register on the clock net of an endpoint short of the
  hold floor (the lower of 2 ps and the hold before the swaps) is given
  back (from run r25 on).
- Port registers beyond 41.65 ps less a margin of 4 ps from the mean clock
  arrival: the candidates are the LVT cells between each such register and
  its nearest clock gate, the gate included; cells above the gate drive
  large parts of the tree and would move the mean. Each round tries every
  candidate and keeps the one that most reduces the port registers' excess
  over 37.65 ps, provided that, timed in full, the worst setup and hold
  slack do not fall below their goals or their values before, and the
  total negative setup slack grows by no more than 0.5 ps. On run r24 the
  step read the clock arrivals before the graph was timed again after a
  swap, saw no gain from any swap, and kept none; from run r25 on the
  graph is timed first.

The list of swaps is written to ``build/amf_top/trim/swaps.tsv``, and the
layout tool applies it before the hand-off files are written.
