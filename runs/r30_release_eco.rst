=====================================================================
Run r30: release run with the register replay ECO
=====================================================================

1 Change
========

A register access acknowledged with ``reg_req`` held across a core reset
was carried out again on the reset state. The fix, a served flag that the
core reset leaves alone, is an ECO of the frozen top of run r28, because a
new run of the flow with the fixed RTL missed timing (run r29).

- ``eco/reg_replay.patch`` changes the register file and adds the bench
  test ``reg_held_reset``, run after ``core_reset`` in the ``core_reset``
  run. make applies it to a copy of ``rtl/`` and ``tb/``.
- ``eco/reg_replay.tcl`` adds the served flip-flop (``DFFHQNx2``, SLVT) and
  four gates beside ``u_reg_file.done`` on run r28's final layout, rewires
  three pins and routes the 13 nets that it touches again, with every other
  cell locked: 0 router markers and 0 wiring faults, and the layout tool's
  final reading is that of run r28 (setup +1.9 ps, hold +9.9 ps).
- ``signoff/amf_top_eco.toml`` signs the level ``amf_top`` off against the
  patched RTL, its synthesis and a ``[frozen]`` table on run r28's layout.

A clean checkout builds the frozen final layout and the ECO's layout byte
for byte as the development build did.

2 Sign-off
==========

``make signoff`` ran from a clean checkout of commit 3902ba8. A first run
at commit ce87687 had passed the slice and failed the ECO's design check,
because the bench had 13 runs against a rule of twelve at most. The
held-access test then moved into the ``core_reset`` run.

=================  =====================================================
Level              Result, run r30
=================  =====================================================
``amf_slice``      SIGNOFF PASS amf_slice: 29 passed
``amf_top`` (ECO)  SIGNOFF FAIL amf_top: 29 passed; failed: record;
                   open: ir. Bench (16 of 16), coverage, mutants,
                   gatesim, equiv, rtl, frozen (5 of 5), crossings,
                   clocks (16 of 16), exceptions, routing, lvs, drc,
                   power, electrical and slack (42 of 42) pass
=================  =====================================================

The record check compares the main figures with runs/signoff.csv, which
still holds the top's figures of run r25, whose power left the slices out:

.. code-block:: text

   fail power_mw: 463.33, recorded as 33.941 (within 0.679)
   fail setup_slack_ns: 0.002463, recorded as -0.016114 (within 0.0167)

The timing figures of the ECO's top are listed below.

===========================  ===========  ===========
Item                         func         shift
===========================  ===========  ===========
Setup at SS                  +2.5 ps      +210.9 ps
Hold at FF                   +11.6 ps     +11.6 ps
===========================  ===========  ===========

The drop of VDD reads 1.63% (11.4 mV at ``clkbuf_leaf_407_clk``), as on
run r27, against 1.6%, and VSS passes. The
bench's hit rate is 3,989 local acknowledges a 1,000 cycles, and the
idle-design hit takes 8 cycles.

3 Before and after
==================

=============================  ==================  ====================
Item                           Run r27 (release)   Run r30
=============================  ==================  ====================
Setup, top, SS                 -2.8 ps (7 paths)   +2.5 ps
Hold, top, FF                  met                 +11.6 ps
Held register write at reset   served again        cleared by the reset
Bench runs                     12                  12
=============================  ==================  ====================

4 Own scripts and what was not checked
======================================

The project's scripts ran after the sign-off in the same build. The slice's
pass, and so do the top's SLVT share (17.71%), utilization, wells and scan
shift on 16 chains. The skew of the top's flip-flops reads 78.5 ps against
41.7 ps, as on run r27. ``make signoff`` first ran top-ir, top-flat and
timing-table against a wrong sign-off folder (a make variable expanded too
early, mended in commit b7949f0); they were then run again by hand on the
same build with the folder given. The drop of each instance then passed 24 of 24 rules (worst
``g_slice[2]``, 2.63% at 1.25 times the power, against 3%), and flat
timing met setup (+3.0 ps at SS)
and missed hold at FF by 4.4 ps on ``ing3_ready`` and 1.7 ps on
``ing1_ready``. The served flip-flop is on no scan chain. The hand-off views
(``make handoff``) are still those of the frozen layout, and
runs/signoff.csv was not renewed (``make record`` did not fit this
revision).
