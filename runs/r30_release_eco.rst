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
``amf_top`` (ECO)  lock, size, structure, bench (16 of 16), placement,
                   crossings, design, equiv, rtl, coverage, frozen (5 of
                   5), gatesim, mutants, grid, drc, power, parasitics,
                   electrical, slack (42 of 42), corners, lvs and macros
                   pass; the checks that had not ended when this record
                   was written are listed in section 4
=================  =====================================================

The timing figures of the ECO's top are listed below.

===========================  ===========  ===========
Item                         func         shift
===========================  ===========  ===========
Setup at SS                  +2.5 ps      +210.9 ps
Hold at FF                   +11.6 ps     +11.6 ps
===========================  ===========  ===========

The drop of VDD reads 1.63% (11.4 mV), as on run r27, against 1.6%. The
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

4 Not finished or not checked
=============================

When this record was written the top's sign-off was still running its
audits of the exceptions and clocks, the routing, drop and levels checks,
and the project's own scripts on the ECO's layout had not yet run in this
build. Development runs on the same layout (the same DEF, byte for byte)
gave: SLVT share 17.71%, utilization and channels pass, wells pass, and
scan shift passes on 16 chains. The served flip-flop is on no scan chain.
The hand-off views (``make handoff``) are still those of the frozen layout.
