=====================================================================
Run r28: sizing and swap passes at the final stage (top trial)
=====================================================================

1 Cause
=======

Run r27 left setup at the top 2.8 ps short at SS on 7 of 67,986 endpoints
at sign-off. Two causes were read on its layout:

- The worst path, from ``hm0_rsp_valid`` into
  ``u_hm0_response.write_point[0]``, runs 130 um from the east edge into
  the spine and back. The layout tool read it 22.7 ps inside setup on the
  ECO database; the final stage's timing tool (OpenROAD) read -4.1 ps and
  sign-off -2.8 ps. The stages of its two long wires (27 and 35 fF, each
  driven by a BUFx4) took 31 ps more in sign-off than in the layout tool,
  so the layout tool's repair never took the path, and every cell on it was
  SLVT already, so the threshold swaps had nothing to give. A probe of the
  same database with the derates taken out moved the layout tool's slack
  on that path from 22.7 to 92.9 ps, so it does apply them; the gap lies in
  its delays on long wires.
- The other six were ingress capture paths that lay outside the swap
  margin when the final stage took its targets, and were pushed below it
  by the swaps of other endpoints and by the capture registers swapped to
  SLVT, which load their clock leaves differently.

2 Change
========

- The final stage, after the layout tool's repair on extracted wires and
  ahead of fill, hands the layout to OpenROAD (``flow/common/sizing.tcl``
  with the session shared with the swaps, ``flow/common/session.tcl``),
  which tries the next three larger sizes of each buffer and inverter on
  the data paths within 3 ps of setup, keeps a size that gains over 0.2 ps
  where the hold through the cell stays at 5 ps or more, and keeps the list
  only if worst and total setup slack improve. The layout tool applies it,
  legalises the resized cells with every other cell locked, and routes
  their nets again (``flow/common/swap_list.tcl``).
- The threshold swaps take their targets again after each pass, until a
  pass adds no swap, three passes at most (``flow/common/trim.tcl``).

3 Trials
========

Both trials start from r27's databases, in a scratch build on the
committed slice, with the final stage's timing tool reading SS, TT and FF
together.

===========================================  ===================  ==================  ============  ==========
Trial                                        Before swaps (ps)    After swaps (ps)    Targets       Window
                                             setup / hold         setup / hold        met           (ps)
===========================================  ===================  ==================  ============  ==========
r27 as released (one pass of swaps)          -14.99 / +11.65      -4.06 / +10.37      221 of 223    26.31
passes alone, on r27's filled layout         -14.99 / +11.65      -4.06 / +10.37      288 of 290    26.31
sizing and passes, final stage on r27's      -3.37 / +11.65       +2.02 / +11.59      105 of 105    25.78
ECO database (r28)
===========================================  ===================  ==================  ============  ==========

Findings:

- A second pass of swaps found 73 endpoints within the margin again and
  took 56 more swaps; a third found none to take. The passes alone left two
  endpoints short in the timing tool's reading: the host memory path at
  -4.06 ps, which no swap reaches, and one ingress path at -1.02 ps.
- Sizing, on the layout after the layout tool's repair, read -10.66 ps
  (-149.8 ps in all) over 125 endpoints within 3 ps, resized 167 cells and
  estimated +3.00 ps with hold at +11.65 ps. Most were the first hold
  buffers of ingress paths (a BUFx4 to a BUFx6f gave about 11 ps on its
  own); on the host memory path the long wires' BUFx4 became a BUFx6f and
  the BUFx2 at the far end a BUFx4f (-4.82 to +16.84 ps). The resized
  cells routed with no marker, and cell area grew from 20,807.2 to
  20,812.6 um2.
- After fill, the timing tool read -3.37 ps before swaps, against -14.99
  ps on r27, and the swaps then took 92 cells (r27: 375) to +2.02 ps.

4 Sign-off parts
================

A clean checkout of commit 3f619ce, built from an empty folder with ``make
final slice-abstract``, gave routed, ECO and final reports, the swap and
size lists and the final DEF equal to the trial's, and a slice GDS equal to
r27's, byte for byte. The whole sign-off of this build is still to run.

On the trial's layout, ``signoff run signoff/amf_top.toml --only
slack,clocks,electrical`` gave (run r28, partial, its own output folder):

- slack: every timing item passes, setup and hold in func and shift at SS,
  TT and FF: setup +3.0 ps at SS func (worst at a clock gate's enable in
  the request crossbar), hold +11.6 ps at FF func. Its one failure is the
  pending row of r27's setup miss, which sign-off asks to be removed.
- electrical: 13 of 13 items pass.
- clocks: had not finished when this record was made (excerpt:
  ``runs/excerpts/r28_amf_top_signoff_parts.txt``).

``make top-flat`` on the trial's sign-off netlist and wires (the slice's
from r27's sign-off, whose GDS is the same): setup +3.0 ps at SS func and
shift, hold -0.3 ps at FF on one endpoint, the output ``ing3_ready`` (r27:
-2.9 ps on two). Flat timing takes the mean clock arrival over every
register of the design, the slices' included, and the register of
``ing3_ready`` is clocked 72.4 ps before it at FF (319.5 against 391.9 ps).

5 What is left
==============

This run is a trial, not a release: the whole sign-off of both levels from
a clean checkout is still to be run on this flow.
