==================================================
Run r24: threshold swaps on the top's port paths
==================================================

1 Cause
=======

On run r23 the top missed setup at SS by 38.0 ps on 637 endpoints, all of
them registers behind the ingress input ports (sign-off's figure). The
budget of an input path counts from a register at the mean clock arrival,
and OpenSTA gives a path from an input delay with a reference pin no credit
for the clock path that it shares with the capture register. Sign-off's 5%
early and late derates then act on about 640 ps of insertion at SS and
420 ps at FF on both sides of each ingress path.

Two readings of the r23 layout in this session:

- Sign-off's hold slack at FF on ``ing0_data[19]`` was 2.3 ps; the layout
  tool's own extraction read 13.8 ps on the same layout, and the layout
  tool reading sign-off's parasitics read 1.9 ps. The layout tool's
  extraction gives the long clock wires less delay, so its hold repair
  and the ECO stage see more hold room on these paths than there is.
- The tables of the cell library put the ratio of slow to fast delay of
  a BUFx2 at 1.71 in LVT and 1.61 in SLVT. Swapping an LVT hold buffer for
  its SLVT twin gives about 3.3 ps at SS for 1.3 ps of hold at FF, while
  taking it out gives about 1.9 ps at SS for each ps at FF. A twin has the
  same footprint and pins, so a swap needs no new wires.

2 Change
========

The final stage writes the filled layout as DEF and runs
``flow/common/trim.tcl`` in OpenROAD, which extracts it with the platform's
via resistances and times SS, TT and FF in one session. The script swaps
cells on input paths within 2 ps of setup while hold at the endpoint, and
through every swapped cell, stays at 2 ps or more, and then swaps the LVT
cells on the clock paths of port registers beyond their window. The layout
tool applies the list before it writes the hand-off files. Only the top
sets ``trim_port_paths``; the slice's final database is byte-equal to
r23's, and the top's databases up to the ECO stage are byte-equal to
r23's.

3 Figures
=========

OpenROAD's reading in the final stage (``build/amf_top/logs/trim.log``):

=====================================  =============  =============
Figure                                 Before swaps   After swaps
=====================================  =============  =============
worst setup, input paths (ps)          -40.54         -18.28
worst hold (ps)                        1.80           1.80
input endpoints within 2 ps of setup   669            453 meet setup
cells swapped                          -              2,087
port registers found                   1,819          -
widest port register from the mean     49.37 ps       49.37 ps
=====================================  =============  =============

The clock step found no swap that met its rules: each candidate either
did not bring the register nearer the mean by 0.1 ps or lowered the worst
setup or hold slack. The reason was not traced further in this session.
The port registers therefore still lie up to 49.37 ps from the mean at FF.

The layout tool's final report: setup -24.9 ps, hold +3.2 ps (r23: -37.4
and +9.4).

Project scripts on r24: SLVT share 15.90% of the top's cells (r23
14.1%), utilization 64.27%, channels 11.856 um.

4 Sign-off
==========

``signoff run signoff/amf_top.toml --only slack,clocks,electrical`` on r24
(excerpt ``r24_amf_top_slack.txt``):

- electrical: PASS, 13 of 13 items;
- slack: OPEN, 41 of 42 items; setup -15.7 ps at SS func on 174 of
  68,654 endpoints (r23: -38.0 ps on 637), ``ing0_data[101]`` into
  ``g_ingress[0].u_port.check_addr[37]``; hold +2.3 ps at FF (r23 +2.3);
  shift mode +132.2 / +2.3 ps;
- clocks: the check had not ended when this record was written, so r24
  has no clocks figure from sign-off.

The other checks were not run on r24. The swaps change cell masters only,
so the layout's wires equal r23's, but drc, lvs, ir, power and the rest
stand on r23's whole run, not on r24's.

The project's flat timing was not run on r24: it reads sign-off's netlist
and parasitics of a whole run, which r24 does not have.
