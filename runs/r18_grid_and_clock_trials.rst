==========================================================
Runs r18 to r22: the new grids, and four ingress trials
==========================================================

1 Run r18
=========

Both levels rebuilt in a fresh build folder with the slice grid's redrawn
M4 vias and the top's new grid (bump pads as pins, M9 regions, M8 at
1.9 um on 6.0 um, M7 pairs at the slices' midlines).

- Slice: whole sign-off, SIGNOFF PASS amf_slice, 28 checks, setup
  +18.1 ps, hold +9.8 ps (excerpt ``r18_amf_slice_signoff.txt``). Its
  sampled drc (36 of 156 windows) passed; the redrawn vias are 5,388.
- Top, flow figures: final setup -56.1 ps, hold +1.3 ps (r17: -24.9 ps,
  +0.8 ps); the worst endpoints are again ingress capture registers.
- Top, project scripts on r18: SLVT 14.17% (slice 6.49%), utilization
  and channels pass, the top's flip-flop skew 75.6 ps against 41.7 ps
  (r15: 60.7 ps), slices within 34.9 ps of the top's mean.

The top's sign-off on r18 gave no result. A run of the layout checks
(``--only ir,drc,grid,lvs,routing,placement,macros,power``) had passed
placement and power (4 of 4) when the disk filled, and it and a slack
run stopped with errors; old build folders were deleted to free it. A
second, whole run was stopped by hand after gatesim (24 of 24) had
passed, when a make for the project's scripts showed why r18's top
differed from r17's: see section 3.

2 Trials on the ingress paths (r19 to r22)
==========================================

All four failing endpoints of r18 are ingress capture registers, whose
budget counts from a register at the mean clock arrival. In the flow's
timing of r19 (ing1_data[38]), that register's clock came 62.5 ps after
the capture register's at SS and 88.3 ps before it at FF. Its branch runs
through cells, while the capture registers' branch crosses from the spine
over long wires, whose delay changes less between the corners. Each ps
that the capture clock is late at FF costs about 1.7 ps of hold buffers at
SS.

=====  ==============================================================  =================  ==========
Run    Change on r18 (none kept)                                        Final setup, hold  Removed,
                                                                        (flow, ps)         added (ECO)
=====  ==============================================================  =================  ==========
r18    none                                                             -56.1, +1.3        4,632, 4,405
r19    a repeater halfway on each tree wire over 120 um (33), and the   -54.5, +8.0        4,932, 4,487
       ECO's hold buffers in SLVT only
r20    wide wires (3 times the width, twice the spacing, M4 to M7) on   -84.7, +9.1        3,295, 5,499
       39 tree nets over 80 um, SLVT hold buffers; hold -34.6 ps at
       route
r21    the same on 92 tree nets over 40 um                              -64.4, +1.0        2,747, 5,774
r22    SLVT hold buffers in the ECO alone                               -149.9, +8.0       4,632, 4,660
=====  ==============================================================  =================  ==========

In r22 the next endpoints after the worst were -72.3 ps, and the total
negative slack fell from -21.9k ps to -19.2k ps. None of the four gave a
setup figure better than r18's by more than 2 ps, so none was kept, and
the code of the trials is not in the flow. These figures are the flow's;
no sign-off ran on r19 to r22.

3 The top's synthesis read the slice's ports in a first make
============================================================

The top's synthesis read the slice's slow timing view only where that
view already existed when make started, and the slice's ports as a black
box otherwise. A first make in an empty build folder therefore gave the
top a netlist without the slice's pin timing, and a second make
synthesized it again against the view and rebuilt the whole top. Runs r15
and r17 came from a second make (their top netlists are equal), r18 from
a first; r18's route equals r22's byte for byte, the flow being
deterministic. The top's synthesis now always reads the view, and waits
for the slice's layout (run r23).
