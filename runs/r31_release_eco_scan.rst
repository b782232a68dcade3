=====================================================================
Run r31: release run with the served flip-flop on a scan chain
=====================================================================

1 Change
========

Run r30 left two parts of the register replay fix out of the release. The
top's hand-off views were those of the frozen layout, whose register file
still carries a held access out again after a core reset, and the ECO's
served flip-flop was a plain ``DFFHQNx2`` on no scan chain. Run r31 mends
both on the same frozen layout of run r28.

- ``eco/reg_replay.tcl`` places the served flip-flop as ``SDFHx2`` (SLVT),
  the scan twin of the size and flavour that it had. Its scan input takes
  the net that fed ``u_reg_file.done``'s, and its output feeds done's scan
  input, so it sits just ahead of done in chain 0, on the same clock net
  and scan enable. The ECO writes its own chain table with the new row and
  stops if the table and the layout disagree on the flip-flop ahead of
  done. It routes 14 nets again (13 on run r30), with 0 router markers and
  0 wiring faults.
- ``scripts/scan_shift.py`` stops the scan bench on a flip-flop of a
  chained module that lies on no chain. The two reset synchronizers,
  whose asynchronous reset no scan flip-flop of the library has, are left
  out by name.
- ``make handoff`` takes the top's GDS, netlist and SPEF from the ECO's
  final layout, and its LEF and Liberty views from that layout's abstract,
  one corner a session. Each MANIFEST names its layout.
- ``make handoff-replay`` runs the bench's held-access test on the hand-off
  netlists, and ``make handoff-replay-bad`` runs it on the frozen netlist,
  where it must fail.
- ``make signoff SIGNOFF_RECORD=--record`` renews runs/signoff.csv with the
  ECO's configuration.

2 Before and after
==================

The three layouts below were measured alike in one development build of
commit 3dd30d1 (the frozen layout and the ECO of run r31) and in a copy of
it where the ECO script of commit 3ef6d1f remade run r30's ECO on the same
frozen layout. Sign-off ran ``--only slack`` on each top, and ``make
top-flat`` read each top's sign-off netlist and wires with the same slice
sign-off (``--only slack`` on ``amf_slice``).

==================================  ====================  ====================  ====================
Item                                Frozen layout         ECO, run r30          ECO, run r31
==================================  ====================  ====================  ====================
Sign-off setup at SS, func          +3.0 ps               +2.5 ps               +3.0 ps
Sign-off hold at FF, func           +11.6 ps              +11.6 ps              +11.6 ps
Sign-off setup at SS, shift         +211.8 ps             +210.9 ps             +211.8 ps
Flat setup at SS                    +3.0 ps               +3.0 ps               +3.0 ps
Flat hold at FF, ``ing3_ready``     -0.3 ps               -4.4 ps               -4.4 ps
Flat hold at FF, ``ing1_ready``     +2.4 ps               -1.7 ps               -1.7 ps
Served flip-flop                    none                  on no chain           chain 0, bit 1005
Scan bench on the netlist           written, not run      stops on served       16 chains pass
Held-access test, netlist           fails (61 checks)     not run               passes
==================================  ====================  ====================  ====================

The scan bench was written for the frozen netlist, every flip-flop on a
chain, but not built or run. On run r30's netlist, with its chain table, it
stops on ``u_reg_file.served``, as it must.

The flat hold figures move without any change to the paths. The output
delays of the constraints count from the register whose clock arrival is
nearest the mean of all registers, and flat timing counts the slices'
registers too. The ECO adds a register and routes its clock net again,
which moves the mean by 0.1 ps, and the nearest register is then another
slice's. The arrival at ``ing3_ready`` is 391.8 ps on both layouts. The
required time moves from 392.1 to 396.2 ps, because the clock reconvergence
credit between the port register and the new reference register is 3.6 ps
against 7.8 ps (``g_slice[1]`` against ``g_slice[2]``). Both ECOs move it
alike. The top's own sign-off, with the slices as views, picks its
reference among the top's registers. On run r30's ECO the worst setup paths
were the ingress inputs to their capture registers, 0.5 ps below the frozen
layout's for the same reason. On run r31's ECO the sign-off slacks of the
table equal the frozen layout's.

3 Sign-off
==========

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit 3dd30d1 and passed the slice. The top's pending list still held the
row of the record check, under which a recording run leaves nothing to
fail, so that run was stopped, the row removed (commit 306944c) and the
top's sign-off run again with ``make signoff-eco SIGNOFF_RECORD=--record``
on the same build. That run was killed by the kernel for lack of memory,
with 17 GB in one of its processes, while the scripts' gate-level benches
were built beside it. It was then run once more, alone, and ended as
below (excerpt: ``runs/excerpts/r31_signoff.txt``).

=================  =====================================================
Level              Result, run r31
=================  =====================================================
``amf_slice``      SIGNOFF PASS amf_slice: 28 passed; record not
                   applicable in a recording run
``amf_top`` (ECO)  SIGNOFF OPEN amf_top: 29 passed; open: ir; record not
                   applicable in a recording run. Bench (16 of 16),
                   coverage, mutants, gatesim, equiv, rtl, frozen (5 of
                   5), crossings, clocks (16 of 16), exceptions, routing,
                   lvs, drc, power, electrical and slack (42 of 42) pass
=================  =====================================================

The top's setup reads +3.0 ps at SS and hold +11.6 ps at FF in ``func``,
and +211.8 and +11.6 ps in ``shift``. The drop of VDD reads 1.63%
(11.4 mV at ``clkbuf_leaf_407_clk``) against 1.6%, as on runs r27 and
r30. The power reads 463.3 mW, the hit rate 3,989 local acknowledges a
1,000 cycles and the idle-design hit 8 cycles. runs/signoff.csv now holds
both levels' figures of this run.

4 Own scripts and the hand-off
==============================

The project's scripts of ``make signoff`` ran in the release build at
commit 306944c, one target at a time. Those that read no sign-off output
ran beside the top's first, killed sign-off, and ``top-flat``, ``top-ir``
and ``timing-table`` ran after the last one.

==========================  ==================================================
Script                      Result, run r31
==========================  ==================================================
``slice-clock``             pass, flip-flops within 33.3 ps
``slice-slvt``              pass, 6.49% SLVT
``slice-utilization``       pass, 5 of 5 rules
``slice-scan-shift``        pass, 4 chains of 2,075 bits
``slice-wells``             pass
``sim-xcheck-eco``          ``XCHECK PASS``
``handoff-check``           pass, 8 rules at SS and 9 at FF
``handoff-replay``          ``BENCH PASS`` on the hand-off netlists
``handoff-replay-bad``      fails on the frozen netlist, as it must
``top-clock``               fails on skew: the top's flip-flops within 78.5 ps
                            against 41.7 ps; slice balance passes (7.1 to
                            15.2 ps after the top's mean)
``top-slvt``                pass, 17.71% SLVT
``top-utilization``         pass, 4 of 4 rules (start utilization has no rule
                            at this level)
``top-scan-shift``          pass, 16 chains, 8,425 flush cycles
``top-wells``               pass
``top-flat``                fails on hold at FF: -4.4 ps on ``ing3_ready``,
                            -1.7 ps on ``ing1_ready``; setup +3.0 ps at SS
``timing-table``            written; its first run read the flat logs while
                            ``top-flat`` was still writing them and failed,
                            and it passed when run again after it
``top-ir``                  pass, 24 of 24 rules; worst ``g_slice[2]``, 2.63%
                            at 1.25 times the power, against 3%
==========================  ==================================================

The hand-off views of the release build are byte for byte those of the
development build, and so are the frozen layout, the ECO's layout and its
chain table.
