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
Spine               about 100    steering, queues, crossbars, put/fence port at
                                 the north end, register port, test ports,
                                 resets and register clock at the south end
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
West         channel 2        ``ing1_*``, ``clk``, ``ing2_*``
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

The clock ``clk`` enters on the west edge at mid-height, between the pins of
lanes 1 and 2, where the longest path of the top's tree is shortest
(section 6). The put/fence port stands on the north edge and the register
port, test ports, register clock and resets on the south edge, all on M5 and
centred on the spine. The register clock and resets sit in the middle of the
south edge, the register port west of them and the test ports east of them.
Each port's edge follows the interface specification, section 2.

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
centred on the die so that its margins at opposite edges are equal: 13.73 um
at the west and east edges and 8.095 um at the south and north ends. At
377.46 x 566.19 um this gives 8 columns and 12 rows. A bump is taken as a
16 um pad, and whole columns alternate between the nets, VDD first at the
west, so that each M9 strap under a column carries a single net.

==========  =================================  =====================  =======
Net         Column centres x (um)              Rows y (um)            Bumps
==========  =================================  =====================  =======
VDD         13.73, 113.73, 213.73, 313.73      8.095 + 50 j, j 0-11   48
VSS         63.73, 163.73, 263.73, 363.73      8.095 + 50 j, j 0-11   48
==========  =================================  =====================  =======

The two slice columns mirror each other about the die's centre line, and an
even number of alternating columns puts opposite nets in mirror positions.
At the west slices (midline x = 75.83 um) VSS has a column 12 um away and
VDD has its columns 62 and 38 um away; at the east slices (midline 301.63
um) the nets change places. The net that each slice column has far away is
its far net, and the grid carries it sideways on M8 (section 5.2). With VSS
first the grid probe of section 5.3 read 1.97%, against 1.59% with VDD
first, so VDD takes the westmost column.

The power stage writes the bump centres to ``reports/bumps.csv`` in the
build folder of the top. The supply pins of the top are the bump pads
themselves: at each bump, the pieces of the M9 straps under the 16 um square
of its pad, five or more of them (the stage stops otherwise). The drop
analysis therefore feeds each net at its bumps only, and not along whole
straps.

5.2 Grid
--------

The grid is listed below. Offsets are those of a strap's centre line from
the core's lower-left corner.

=====  ==========  ==========  ===========  ===========  ==============================
Layer  Direction   Width (um)  Pitch (um)   Offset (um)  Use
=====  ==========  ==========  ===========  ===========  ==============================
M1     horizontal  0.018       rows         rows         rails of the strips and spine
M2     horizontal  0.018       rows         rows         rails over the M1 rails
M7     vertical    0.544       10.264       2.592        VDD and VSS pairs, 0.072 apart,
                                                         centred on the slices' midlines
M8     horizontal  1.9         6.0          2.0          strips, spine and channels,
                                                         VDD and VSS 3.0 apart
M8     horizontal  2.0         21.0         1.0 in the   over the slices, seven straps
                                            slice        a pitch: far, far, near, far,
                                                         far, far, near
M9     vertical    1.9         3.0          regions      one region for each bump
                                                         column, on its net
=====  ==========  ==========  ===========  ===========  ==============================

The drop analysis of sign-off draws a slice's current from the midpoint of
each of its M6 supply pins, so the slices' midlines carry all of it. From
there the current of the near net rises through M7 and M8 into the M9 region
of its own column, which covers the midline, and the current of the far net
must cross 30 to 54 um of M8 to the pads of its columns. Each layer's share
was measured by halving its resistance in the grid probe (section 5.3) on
the grid with M8 at two far straps to one near one, which read 1.60% on the
worst VDD rail and 1.70% on the worst VSS rail. The drop fell as listed
below.

=================================  ======================  =====================
Resistance halved                  Far net (percentage     Near net (percentage
                                   points)                 points)
=================================  ======================  =====================
M8                                 0.52 to 0.55            0.17 to 0.27
Slices' M6 pins                    0.15                    0.33
M7                                 0.06                    0.11
V6, M9, V8                         0.05 to 0.06 each       0.05 to 0.06 each
V7                                 0.03                    0.03
=================================  ======================  =====================

M8 therefore decides the far net, and it carries power only, at the densest
pattern its rules allow (straps of at most 2.0 um, 1.0 um apart between wide
straps). Over the slices its straps are shared out between the nets, and the
share was set from probe runs: one far strap to one near strap read 2.07%,
two to one 1.70%, three to two 1.75%, and five to two 1.59%, where the far
and near rails come out even (1.55 to 1.59% and 1.41 to 1.46% on the worst
slice of each). Three to one left the near rails at 2.12%.

The second largest share is the slices' own M6 pin between the midpoint,
where the current is drawn, and the nearest M7 strap of its net. The M7
pairs therefore stand with each slice midline exactly at a pair's centre and
the straps 0.072 um apart, the least spacing of wide M7, so that each net's
strap lies 0.308 um from the midline. The pitch is the one nearest 10.24 um
that divides the 225.804 um between the two columns' midlines, 10.264 um.
With the earlier pairs, 0.256 um apart and up to 0.26 um off the midlines,
the same grid read 1.70%; centred at 0.256 um, 1.86%, because one net then
lost the strap that had stood closer. Moving the far net's strap onto the
midline helped it by 0.02 points and cost the near net 0.35.

M9 and the vias take under 0.06 points each, so their stock sizes stand. M9
is split into one region for each bump column, with its bounds midway
between the columns and a gap of one strap spacing at each bound, and filled
with straps at 3.0 um. The M7 pairs take 1.16 um of every 10.264 um, 11% of
the M7 tracks (13% with the earlier pairs); M8 and M9 carry no signals.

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

The M8 straps over the slices form a grid of their own for each slice
column, which takes M8 out of the core grid over the slices. Each edge strip
lies under one bump column, VDD on the west and VSS on the east, so its
other net has no M9 above it, and pdngen leaves out that net's M8 stubs
there: up to run r26 the west strip's VSS and the east strip's VDD reached
M8 only through one M7 strap to the channels, and a west-strip hold buffer
read 2.64% on VSS. Since run r27 the ECO stage continues the slices' M8
straps across the halo and the strip beside each slice (the core grid's
stubs there are taken out), so that the strip's far net runs on the
slices' near-net straps, two of every seven, to the M9 region of its net
over the slice (``flow/top/strips.tcl``). The continued straps join the
strip's M7 and M9 straps of their net by copies of the vias that pdngen
made for the same crossings over the slices (304 straps and 1,104 vias).
They are drawn on the routed database: M8 carries no signals and the V7
cuts land inside the M7 straps, so no cell and no signal wire moves. Drawn
at the power stage in a trial, the same straps changed the placement, and
that layout's routed setup came out at -76.1 ps (-22.9 ns in all), against
-46.8 ps (-0.47 ns) with run r26's placement.

The platform gives M8 and M9 no resistance, so the grid sets 8.4e-3 and
8.9e-3 per um on them, the values of the extraction rules, for the flow's
own use. Sign-off takes the kit's sheet resistance, 0.401 ohm a square on M7
to M9.

The power stage checks that all shapes of VDD and VSS are connected, and the
check is repeated on the placed layout, where every cell must reach its
rails.

5.3 Static drop
---------------

The levels share the 3% that each rail may drop at 1.25 times the hit-storm
power: 1.0% in the slice, fed at its own pins, and 2.0% in the top, fed at
the bumps with the slices at their own power. At the measured power these
are 0.8% and 1.6%. The top's 1.6% binds its own cells too, although no
slice drop adds there, because the level has one limit and its worst VDD
drop lies at a slice's pins, where the two drops add.

The grid was sized with ``make grid-probe`` (``scripts/grid_probe.tcl``),
which runs the same drop analysis as sign-off on the power stage's layout
with each slice drawing its measured 53.63 mW and every other cell none. On
run r25's grid it read 2.10% on VDD at g_slice[2], where sign-off read
2.09%, so it stands in for sign-off while the grid is chosen. The probes of
section 5.2 ran on run r25's floorplan with the listed changes; on run r26's
own power stage the grid read 1.17 to 1.55% on VDD and 1.41 to 1.59% on VSS.
The figures of the layout are sign-off's (run r26).

6 Clock tree, scan order and ECO
================================

6.1 Insertion
-------------

Port budgets count from the mean clock arrival of the level's registers, and
the 5% derates act on the whole insertion of the reference register and of
the capture register, with no credit for the path that they share. At the
ingress ports, which leave 293 ps inside the block, each 100 ps of insertion
at SS therefore costs about 10 ps of setup directly (5% late on the capture
side and 5% early on the reference side of the clock), and at FF it costs
the same in hold, which hold buffers then pay for at two to three times
their delay at SS. The trees are built for the least insertion, and for
skew within that.

The top's registers are balanced against the slices' own insertion (239.5 ps
at SS from the slice's clock pin), so the top's tree up to the slice pins is
the part that the top can shorten. With the clock entry in the middle of the
south edge (run r25), the farthest slice clock pin lay about 523 um of
Manhattan distance from it. At mid-height of the west edge, between the
second and third slices of the west column, it lies about 428 um away, so
``clk`` enters there. The tree is built with buffers of x8 to x24 in
clusters of 48 sinks and a skew bound of 35 ps. Without the bound, the trial
of run r26 spread the top's flip-flops over 80 ps and took the port
registers 51 ps from the mean, beyond their 41.65 ps window.

The segments of both trees are listed below, from ``make clock-segments`` on
run r26. Latencies are in ps, each midway between the early and late
arrival.

=====  ============================  =====  =======  =====  ======  =======  ======  ======  =======  ======
Level  Segment                       Ends   Buffers  Gates  SS min  SS mean  SS max  FF min  FF mean  FF max
=====  ============================  =====  =======  =====  ======  =======  ======  ======  =======  ======
top    clk port to trunk             1      1        0      47.2    47.2     47.2    26.4    26.4     26.4
top    trunk to slice clock pins     8      8        0      268.6   274.6    277.4   177.7   182.7    188.5
top    trunk to top flip-flops       32034  12-16    0-1    456.7   500.8    535.2   284.8   320.9    346.3
top    clk port to top flip-flops    32034  13-17    0-1    503.9   548.0    582.4   311.2   347.4    372.7
slice  clk pin to trunk              1      1        0      52.9    52.9     52.9    29.6    29.6     29.6
slice  trunk to flip-flops           8300   3-4      0-1    162.9   186.6    196.2   102.9   117.4    126.1
slice  clk pin to flip-flops         8300   4-5      0-1    215.8   239.5    249.1   132.5   147.0    155.7
both   clk port to slice flip-flops  66400  13-14    0-1    531.6   561.3    573.7   336.6   356.1    370.7
=====  ============================  =====  =======  =====  ======  =======  ======  ======  =======  ======

The entry moved the mean of the top's flip-flops at SS from 626.8 ps (run
r25) to 548.0 ps, and that of the slices' flip-flops from 629.7 to 561.3 ps.
The top's tree still takes 8 buffers and about 275 ps from its trunk to the
slice pins over 420 to 560 um of routed path, where a trunk of repeaters
would take about half, and the slice's own 239.5 ps is half of the total.
Both are the next steps for insertion. The slice's tree is unchanged from
run r23, so its layout and sign-off stand.

6.2 Scan order and ECO
----------------------

Once it is built, each top chain keeps its flip-flops, its head next to
``scan_in`` and its tail next to ``scan_out``, and its body is put in the
order of a walk down the tree, leaf by leaf. Neighbours in a chain then
share their clock path up to the leaf, and a shift needs hold buffers only
where the chain passes to another leaf. The tree's buffers and gates are
fixed once the tree is legal, because later legalisation in the crowded
edge strips moved them and lengthened their nets.

The register replay ECO (``eco/reg_replay.tcl``) works on the final layout
and puts its served flip-flop into the chain of ``u_reg_file.done``, just
ahead of it. Both flip-flops sit on the same clock net and scan enable, so
the new shift step needs no hold buffer. The ECO writes the chain table of
its layout with the new row.

An ECO stage runs between routing and the final stage. It extracts the
routed wires, takes out the hold buffers of failing setup paths that feed
one load and are not driven by a port, repairs hold again on the extracted
wires with every other cell locked, and routes the changed nets. Hold
repair on global routes pads the ingress input paths more than the routed
clock needs, and the stage gives that delay back to setup. The figures of
each stage are in runs r13 to r17.

From run r27 on, the ECO stage also holds the port registers to their
window around the mean clock arrival (``flow/common/port_window.tcl``).
The registers nearest the clock entry, in the west strip, are reached by
its shortest branches: run r26 clocked them up to 49.0 ps before the mean
at SS, where the window is 41.65 ps, and the tree stage's estimate had put
them no more than 25 ps early, so they are found on the extracted wires.
Each leaf net that clocks port registers more than 20 ps before the mean,
at SS or FF, gets a BUFx4 in front of those registers' clock pins, placed
at their centre; hold is then repaired with every other cell locked and
the changed nets are routed. The stage times the result again and takes a
second round for registers still beyond the bound. On a trial layout a
buffer added 33 ps at SS and 19 ps at FF, the registers left on a split
leaf came 3 to 4 ps earlier, and the layout tool read the port registers
8 ps nearer the mean than the final stage's timing tool, which sets the
bound of 20 ps.

From run r28 on, the final stage resizes drivers on the paths near the
setup limit, after the layout tool's repair on extracted wires and ahead of
fill (``flow/common/sizing.tcl``). On r27's ECO database the layout tool
read the input path from ``hm0_rsp_valid`` to
``u_hm0_response.write_point[0]`` 22.7 ps inside setup, where the final
stage's timing tool read -4.1 ps and sign-off -2.8 ps. The path runs 130 um
from the east edge into the spine and back, and the stages of its two long
wires (27 and 35 fF, each driven by a BUFx4) took 31 ps more in sign-off
than in the layout tool; every cell on it was SLVT, so the threshold swaps
had nothing left to give. The layout is handed as DEF to OpenROAD, which extracts it as
for the swaps below and times it at SS and FF together. On each endpoint
within 3 ps of setup, the buffers and inverters of the data path, outside
the clock network, are tried one at a time at each of their next three
larger sizes in the same threshold flavour; a size is kept where the
endpoint gains over 0.2 ps and the hold of every path through the cell
stays at 5 ps or more. The list stands only if the design's worst and total
setup slack improve and hold stays above the margin. The layout tool then
applies it, legalises the resized cells with every other cell locked, and
routes their nets again. The trial figures are in the record of run r28.

The final stage then swaps cells for their SLVT twins in three steps
(``flow/common/trim.tcl``, from run r24 on). A twin has the cell's
footprint and pins, so no wire changes. The stage writes the filled layout
as DEF and hands it to OpenROAD, which extracts it with the platform's via
resistances and times it at SS, TT and FF together. On run r23 the layout
tool's own extraction gave the long clock wires of the ingress capture
registers less delay than OpenROAD's, and read hold on those paths 11 ps
better at FF.

- Input paths within 2 ps of setup (from run r27 on, every path within
  2 ps, since run r26 left one path between two registers 18.1 ps short
  that no input swap reached): cells on the path that are LVT and
  drive one load, mostly hold buffers, are swapped one at a time while the
  hold of the endpoint, and of every path through a swapped cell, stays at
  2 ps or more. A BUFx2 so swapped gives about 3.3 ps at SS for 1.3 ps at
  FF, where taking the buffer out would give about 1.9 ps at SS for each
  ps at FF. From run r28 on this step and the next run in passes, each
  taking its targets again from the design as swapped so far, until a pass
  adds no swap (three at most): on r27's layout the swaps of one endpoint
  and the swapped capture registers pushed others below the goal, and a
  second pass took 73 more endpoints with 56 more swaps.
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
