=====================================================================
Run r27: release run; port window at the ECO stage, strip straps
=====================================================================

1 Cause
=======

Run r26 left four items open at the top. Sign-off's clocks check failed:
port registers of the west strip, the nearest to the clock entry, were
clocked up to 49.0 ps before the mean at SS against a window of 41.65 ps,
and the final stage's clock step can only speed a clock. Setup missed by
18.1 ps on one path between two registers, from a VOQ register in the
spine into ``g_ingress[2].ing_ready``, which the final stage's swaps did not
reach because they took only paths from the inputs. The drop read 2.64% on
VSS at a hold buffer in the west strip and 1.63% on VDD at a clock buffer
of the spine, against 1.6%: each edge strip lies under one bump column,
pdngen leaves out the other net's M8 stubs there, and that net reached M8
only through one M7 strap to the channels.

2 Change
========

Commit d460dce, the revision of this run:

- The ECO stage finds the port registers that are clocked more than 20 ps
  before the mean on the routed, extracted wires and puts a BUFx4 in front
  of their clock pins, one for each leaf net, in up to two rounds; hold is
  then repaired and the changed nets routed (``flow/common/port_window.tcl``,
  top floorplan, section 6.2).
- The ECO stage continues the slices' M8 straps across the halo and the
  strip beside each slice, so that each strip's far net reaches the M9
  region of its net over the slice (``flow/top/strips.tcl``, top floorplan,
  section 5.2): 236 core-grid stubs out, 304 straps and 1,104 vias in.
- The final stage's threshold swaps take every path within 2 ps of setup,
  not only the paths from the inputs.
- Flat timing counts the endpoints that miss, and ``make timing-table``
  tables setup and hold of both levels and flat (``scripts/timing_table.py``,
  refused on a failing item without a count by ``make timing-table-bad``).

3 Trials
========

Each trial below is a top layout on the committed slice; the ECO figures are
the layout tool's reading, the last three columns the final stage's timing
tool (OpenROAD, SS, TT and FF together), which reads close to sign-off.
The port window is the largest distance of a port register from the mean
clock arrival (ECO column: before and after the stage's buffers).

===================================  ==================  ===============  ===================  ==================  =========
Trial                                ECO setup (ps),     ECO window (ps)  Final, before swaps  Final, after swaps  Final
                                     total (ps)                           setup / hold (ps)    setup / hold (ps)   window
===================================  ==================  ===============  ===================  ==================  =========
r26's placement, one tree-stage      -28.3, -456.1       36.9 to 32.9     -28.84 / +7.59       -15.58 / +6.07      41.01
buffer (bound 25 ps), ECO bound 30
strips at the power stage (new       -43.6, -9,094.7     56.3 to 34.8     -31.58 / +2.03       -7.78 / +2.01       38.75
placement), ECO bound 30                                                                       (input step)
the same layout, ECO bound 20,       -63.6, -12,825.5    56.3 to 21.9     not run              not run             -
two rounds
r26's placement, ECO bound 20        -47.0, -699.2       37.9 to 24.9     not run              not run             -
r26's placement, ECO bound 20, two   -47.0, -699.3       37.9 to 21.4     -14.99 / +11.65      -4.06 / +10.37      26.31
rounds, strips on the routed
database (this run)
===================================  ==================  ===============  ===================  ==================  =========

Findings:

- The tree stage's estimate (placement wires, clock on M5) put no port
  register more than 25.1 ps before the mean, where the routed wires put
  them 36.9 ps before it and sign-off 49.0 ps. The window is therefore
  held at the ECO stage, not the tree stage.
- A BUFx4 in front of a group of early registers added 33 ps at SS and
  19 ps at FF (135 registers, 25.5 to 34.6 ps at SS); the registers left on
  a split leaf came 3 to 4 ps earlier. The layout tool read the port
  registers 8 ps nearer the mean than the timing tool of the final stage.
- Drawn at the power stage, the strip straps changed the placement (placed
  setup -7.9 against -7.2 ps) and that layout routed far worse (-76.1 ps,
  -22.9 ns in all, against -46.8 ps and -0.47 ns on r26's placement), so
  the straps are drawn on the routed database, where they move nothing.
- The swaps on every path near the limit took the strip trial from
  -31.58 to -7.78 ps, and this run from -14.99 to -4.06 ps.
- The flow repeats exactly: this run's ECO report equals that of the last
  trial, and its routed figures those of the trial before.

4 Sign-off
==========

``make signoff`` ran from a clean checkout of commit d460dce in an empty
build folder, which rebuilt both levels to GDS (its routed and ECO reports
equal those of the last trial). The slice ran first. Excerpts of both runs
are in ``runs/excerpts/r27_amf_slice_signoff.txt`` and
``runs/excerpts/r27_amf_top_signoff.txt``. The checkout stood outside the
workspace, so the lock item read N/A; ``signoff lock`` in the workspace gave
LOCK PASS.

- ``amf_slice``: SIGNOFF PASS amf_slice, 28 passed; setup +18.1 ps at SS,
  hold +9.8 ps at FF, hit rate 3,989 a 1,000 cycles, latency 8 cycles.
- ``amf_top``: size, structure, design, bench, equiv, crossings, coverage,
  rtl, placement, gatesim, mutants, drc, lvs, power, electrical, parasitics
  and corners pass. slack is open: setup -2.8 ps at SS func on 7 of 67,986
  endpoints (-4.5 ps in all), worst from ``hm0_rsp_valid`` into
  ``u_hm0_response.write_point[0]``; the other 41 items, hold among them,
  pass. The ir, clocks, exceptions, constrained, sdc, routing and levels
  checks had not finished when the session that ran it ended (three hours
  into the top's run), so the top has no verdict line on record. Those
  checks then ran alone on the same build (``signoff run
  signoff/amf_top.toml --only ir,clocks,exceptions,constrained,sdc,routing,levels``,
  output folder of its own): clocks, exceptions, constrained and sdc pass,
  and clocks asks for its pending row to go; ir is open, 1.63% on VDD
  (11.4 mV at ``clkbuf_leaf_407_clk``, 236.1, 270.8 um) against 1.6%, with
  VSS at 1.58% (r26: 2.64%). Only seven VDD nodes exceed the limit, all
  within 0.7 um of the east end of the spine's rows (x = 236.84 um, beside
  the east column's halo), where the M1 and M2 rails are fed from one
  side. The routing and levels checks had not finished when this record
  was made (excerpt: ``runs/excerpts/r27_amf_top_signoff_rest.txt``).
  ``make top-ir`` on those drop results then passed 24 of 24 rules: each
  slice instance within 2.66% (VSS, ``g_slice[6]``) and the top's own cells
  within 2.03% (VDD) at 1.25 times the power, against 3%.

On the same build, after the top's run had been stopped: the project's
scripts that ``make signoff`` runs after the sign-off runs were run one by
one (``make`` with every built file held, so that nothing was rebuilt).
slice-clock, slice-slvt, top-slvt (17.95% SLVT), slice-utilization,
top-utilization, slice-scan-shift, top-scan-shift (16 chains, 8,425 flush
cycles), sim-xcheck, slice-wells and top-wells pass. top-clock fails on
skew: the top's flip-flops within 78.5 ps against 41.7 ps, the slices'
registers 7.2 to 15.3 ps after the top's mean. top-flat fails: setup
-2.0 ps at SS func on 1 endpoint, and hold -2.9 ps at FF on 2 endpoints,
the outputs ``ing3_ready`` and ``ing1_ready``, whose registers the flat
design clocks 70.6 ps before the mean of all its registers (319.6 against
390.2 ps); shift at SS passes. The slack through a slice boundary is
+8.1 ps (setup at SS) and +17.5 ps (hold at FF).

On the same build: ``make slice-gate top-gate`` read -9.5 ps and -7.2 ps
after placement (5 of 5 rules each); ``make handoff handoff-check
handoff-check-bad`` gathered both levels' views and passed 8 rules at SS and
9 at FF (integration notes, section 6.2); ``make clock-segments`` gave the
table in ``runs/excerpts/r27_clock_segments.rst``: the top's flip-flops at
SS from 510.3 to 588.8 ps (mean 551.4), the slices' flip-flops at 564.0 ps.

5 What is left
==============

- Setup: seven endpoints within 2.8 ps, on an input path into the host
  memory response unit and on ingress capture paths; the final stage's
  swaps took the timing tool's reading from -15.0 to -4.1 ps and ran out of
  LVT cells with hold to spare on those paths.
- Drop: the strips' straps took VSS from 2.64% to 1.58%. VDD reads 1.63%,
  the same as r26, at the east end of the spine's rows; the next step at
  that cause is to feed the rails' ends there, with a strap pair or via
  stacks at each end of the spine's rows.
- Clocks: pass at sign-off (the timing tool read the port registers within
  26.31 ps of the mean).
- The top's flip-flops spread over 78.5 ps against the project's 41.7 ps.
