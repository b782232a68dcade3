==========================================================
Run r23: one make builds both levels, whole sign-off of both
==========================================================

1 Run
=====

Both levels built by one ``make all`` in an empty build folder with the
committed files, the top's synthesis reading the slice's timing view (see
run r18's record, section 3). A second ``make all`` then did nothing. The
slice's layout equals r18's byte for byte. Both levels ran their whole
sign-off with ``--record``, the slice first, one run at a time.

2 Result
========

=====================================  ==================  ==================
Figure (top)                           r15                 r23
=====================================  ==================  ==================
Hold buffers taken out, added (ECO)    4,353, 4,999        5,187, 5,659
Setup, hold after final, flow (ps)     -36.9, +1.4         -37.4, +9.4
Sign-off setup at SS func (ps)         -29.8 (499)         -38.0 (637)
Sign-off hold at FF (ps)               -9.4 (88)           +2.3 (met)
Sign-off drop VDD, VSS                 4.85%, 4.76%        2.09%, 2.33%
Sign-off drc                           M4.W.3, 5,394       passes (the stale
                                                           pending row aside)
Sign-off clocks                        16 of 16            14 of 16
Sign-off checks passed                 23                  24
Flat timing, setup SS, hold FF (ps)    -25.7, -9.6         -26.7, -0.8
Per-instance drop at 1.25 times        5.3 to 6.9%         1.85 to 3.47%
Top flip-flop skew (own script)        60.7 ps             67.6 ps
Scan shift, 16 chains                  PASS                PASS
=====================================  ==================  ==================

The slice: SIGNOFF PASS amf_slice, 27 checks (excerpt
``r23_amf_slice_signoff.txt``). The top: SIGNOFF FAIL amf_top, 24 passed;
failed drc (only its pending row, which no longer matched a miss) and
clocks (ack port registers 42.1 ps from the mean at TT and 49.4 ps at FF,
against 41.65 ps); open ir, lvs (the wells tool row) and slack (excerpt
``r23_amf_top_signoff.txt``). The drc row is now removed and a clocks row
added. The per-instance drop is in ``r23_ir_instances.txt``, flat timing in
``r23_flat_timing.txt``.
