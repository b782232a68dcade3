===================
Flagstaff-AMF runs
===================

1 Table
=======

Every run that decided something is listed below, failed ones too, with its
record in this folder. Timing is setup at SS in ps, slice before top where
a run has both. Hold is at FF in ps, overflow counts global-route gcell
edges, and DRC the router's violations.

===  =============  ==============  =============  =========  =====  ========  =====  ================  ===================================================
Run  Level          Stage reached   WNS (ps)       TNS (ps)   Hold   Overflow  DRC    Area (um2 cells)  Decision
===  =============  ==============  =============  =========  =====  ========  =====  ================  ===================================================
r01  both           synthesis       met (est.)     0 (est.)   -      -         -      8,452 / 10,327    ``NUM_SLICES`` = 8
r02  ``amf_top``    placement       -364.4         -150,892   -      -         -      14,680            credit channels, split region check
r03  ``amf_slice``  placement       -28.3          -29.6      -      -         -      5,071             setup repair at placement
r04  models         model check     -              -          -      -         -      -                 admission rule, put completion
r05  ``amf_top``    bench           -              -          -      -         -      -                 three input-buffer credits
r06  both           placement       +45.0 / -0.3   0 / -0.3   -      -         -      5,129 / 19,320    placement within 42 ps at both levels
r07  both           mutants         -              -          -      -         -      -                 bench predicts local answers
r08  ``amf_slice``  sign-off        +24.3          0          +10.4  0         0      5,722             slice signed off, views from routing
r09  both           sign-off        +24.3 / -344   0 / -718k  -59.1  -         2,043  5,722 / 24,787    slice signed off, top fails 13 checks
r10  ``amf_top``    clock tree      -314.3 (flow)  -587k      -38.0  -         2,043  24,787            tree trials: hold repair, not skew, fills the spine
r11  both           sign-off        +24.3 / -344   0 / -718k  -59.1  -         2,043  5,722 / 24,787    slice signed off; top gatesim, crossings pass
r12  ``amf_top``    sign-off parts  -467.5         -876k      -97.8  -         2,104  -                 slice chains first: equiv and rtl pass
r13  ``amf_top``    detailed route  -133.7 (GR)    -53.7k     -103   49,014    stop   20,045 (tree)     chains in tree order, clock cells fixed
r14  ``amf_top``    sign-off parts  -102.4         -23.5k     -2.0   1,253     0      21,003            crosstalk cures off: routes clean
r15  both           sign-off        +24.3 / -29.8  0 / -4.3k  -9.4   1,253     0      5,722 / 21,055    ECO stage; top signed off in full
r16  ``amf_top``    final           -74.9 (flow)   -25.4k     +8.9   -         0      20,481            second placed repair taken back
r17  both           sign-off parts  +24.3 / -17.5  0 / -1.0k  -8.0   1,253     0      5,722 / 21,069    ECO keeps port buffers; slice re-signed
r18  both           sign-off, flow  +18.1 / -56.1  0 / -22k   +1.3   -         0      5,734 / 20,696    new grids; top figures the flow's, sign-off lost
r19  ``amf_top``    final           -54.5 (flow)   -20.0k     +8.0   -         0      -                 tree repeaters, SLVT hold buffers: not kept
r20  ``amf_top``    final           -84.7 (flow)   -30.2k     +9.1   -         0      -                 wide tree wires over 80 um: not kept
r21  ``amf_top``    final           -64.4 (flow)   -30.1k     +1.0   -         0      -                 wide tree wires over 40 um: not kept
r22  ``amf_top``    final           -149.9 (flow)  -19.2k     +8.0   -         0      -                 SLVT hold buffers alone: not kept
r23  both           sign-off        +18.1 / -38.0  0 / -9.6k  +2.3   -         0      5,734 / 20,664    one make; drop 2.09/2.33%, drc passes
r24  ``amf_top``    sign-off parts  -15.7          -1.3k      +2.3   -         0      20,664            SLVT swaps on port paths (2,087 cells)
r25  ``amf_top``    sign-off        -16.1          -1.2k      +2.2   -         0      20,664            clock step mended: clocks pass; 175 SLVT capture regs
r26  both           sign-off        +18.1 / -18.1  0 / -18    met    -         0      5,734 / 20,751    west clk entry, centred bumps; 1 endpoint misses
r27  both           sign-off parts  +18.1 / -2.8   0 / -4.5   met    -         0      5,734 / -         release run: ECO port window, strip straps, all swaps
r28  ``amf_top``    sign-off parts  +3.0           0          +11.6  -         0      20,813            final-stage sizing, swap passes: slack passes
r29  ``amf_top``    final           -5.62 (flow)   -          -6.48  -         0      -                 fixed RTL in a new run: lane 3 misses, ECO instead
r30  both           sign-off        +18.1 / +2.5   0 / 0      +11.6  -         0      5,734 / 20,813    release run: register replay ECO on r28's top
r31  both           sign-off        +18.1 / +3.0   0 / 0      +11.6  -         0      5,734 / 20,813    release run: served flip-flop on chain 0, ECO views
===  =============  ==============  =============  =========  =====  ========  =====  ================  ===================================================
