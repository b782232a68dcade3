=================================================================
Run r25: the final stage's clock step, and SLVT capture registers
=================================================================

1 Cause
=======

On run r24 the final stage's clock step (``flow/common/trim.tcl``) kept
no swap, and the top's clocks check read the ack port registers up to
49.4 ps from the mean arrival at FF (run r23), against 41.65 ps. A reading
of r24's final layout in OpenROAD traced the cause: the step read each
register's clock arrival from the timing graph right after a cell swap,
before the graph was timed again, so every swap seemed to move nothing and
each was taken back. With the graph timed again, swapping one clock buffer
below the ack gate for its SLVT twin moved
``u_ack_xbar.g_port[1].output_hold[49]`` 1.0 to 3.5 ps nearer the mean
at FF.

The same reading found that the SLVT twin of the worst ingress capture
register, ``g_ingress[0].u_port.check_addr[37]``, gives 3.2 ps of setup at
SS for 0.2 ps of hold at FF (a shorter setup time). Its hold-buffer chain
is shared with a second register, whose hold bars further swaps on the
chain.

2 Change
========

- The clock step times the graph before it reads arrivals. Its candidates
  are the LVT cells between each port register beyond 37.65 ps (41.65 ps
  less the 4 ps margin) and its nearest clock gate. Each round tries every
  candidate, keeps the one that most reduces the port registers' excess
  over 37.65 ps, and keeps it only if, timed in full, worst setup and hold
  do not fall below their goals or their values before and the total
  negative setup slack grows by 0.5 ps at most.
- A new step swaps the capture register of each input path still short
  of the setup goal for its SLVT twin, where hold at the register and on
  the paths that it launches stays at 2 ps or more. The design is then
  timed in full, and swapped registers on the clock net of any endpoint
  below the hold floor are given back: a twin loads its clock leaf
  differently and moves its neighbours. The worst slack read incrementally
  after these swaps was wrong (-5,267 ps where a full timing read
  -14.9 ps), so the step and the clock step time the design in full.

The slice's final database is byte-equal to r24's, and so is the top's
routed database; only the final stage ran again.

3 Figures
=========

OpenROAD's reading in the final stage (``build/amf_top/logs/trim.log``):

=========================================  ========  ========
Figure                                     r24       r25
=========================================  ========  ========
worst setup after the swaps (ps)           -18.28    -17.78
worst hold (ps)                            1.80      1.80
input endpoints that meet setup, of 669    453       490
input-path cells swapped                   2,087     2,087
capture registers swapped (224 tried)      -         175
clock cells swapped                        0         6
widest port register from the mean (ps)    49.37     38.97
=========================================  ========  ========

The layout tool's final report: setup -24.5 ps, hold -1.8 ps, on the scan
input of ``u_ack_xbar.port_valid[0]``, whose launching register now sits
on the swapped ack branch (r24: -24.9 and +3.2). Sign-off reads hold on
r25 at +2.2 ps; the layout tool's extraction is the one that gives the
long clock wires less delay (run r24, section 1).

Project scripts on r25: SLVT share 16.06% of the top's cells, utilization
64.27%, channels 11.856 um, scan shift PASS on all 16 chains, n-well taps
PASS (7,903 pieces), the top's flip-flop skew by the clock report 69.5 ps
(r23 67.6 ps; FAIL against 41.7 ps).

Flat timing (``make top-flat``, the top's netlist and parasitics of r25's
whole sign-off, the slice's of r23's, the slice layout being the same;
excerpt ``r25_flat_timing.txt``): setup -7.8 ps at SS in func mode (r23
-26.7 ps), hold -0.2 ps at FF in both modes (r23 -0.8 ps). It fails.

4 Sign-off
==========

``signoff run signoff/amf_top.toml --record`` on r25 (excerpt
``r25_amf_top_signoff.txt``): SIGNOFF FAIL amf_top, 25 passed; failed ir
and levels; open lvs (the wells tool row) and slack.

- clocks: PASS, 16 of 16 (r23: 14 of 16). The port registers lie within
  38.97 ps of the mean at SS, 35.4 ps at TT and 37.7 ps at FF.
- slack: setup -16.1 ps at SS func on 155 of 68,654 endpoints, 1.18 ns in
  all (r24: -15.7 ps on 174, 1.31 ns); hold +2.2 ps at FF (r24 +2.3).
  The worst endpoint is 0.4 ps worse than r24's; the count and the total
  are lower.
- drc, electrical, routing, power, gatesim, equiv and the other checks:
  PASS.
- levels: FAIL, "no run of its own has judged this GDS". The build folder
  of r25 held no sign-off run of the slice, so the top counted each slice
  at 0 W. Power then read 33.9 mW (r23: 462.8 mW with 53.63 mW for each
  slice), and ir read 1.43% on VDD and 1.28% on VSS and failed only on its
  pending row. These two figures leave out the slices and do not stand;
  ``runs/signoff.csv`` holds the 33.9 mW of this run as written.

5 The slice's run, and power, ir and levels again
=================================================

``signoff run signoff/amf_slice.toml --record`` on r25's build: SIGNOFF
PASS amf_slice, 27 checks (excerpt ``r25_amf_slice_signoff.txt``); its
figures equal r23's. ``signoff run signoff/amf_top.toml --only
power,ir,levels`` then ran in a folder of its own:

- power: PASS, each slice counted with the 53.63 mW of its own run;
  the top's power 462.95 mW (r23 462.82 mW);
- ir: OPEN, 2.086% on VDD (14.6 mV at ``g_slice[2]``) and 2.326% on VSS
  (16.3 mV at an east-strip clock buffer), against 1.6%, as on r23;
- levels: PASS, the slice's run having judged its GDS.

Excerpt ``r25_amf_top_power_ir_levels.txt``. With the slice's run in
place, every check of r25 that fails is on the pending list, but no whole
top run has yet read them together; the verdict of the whole run above
stays SIGNOFF FAIL.
