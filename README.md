# Flagstaff-AMF

Flagstaff-AMF is the remote atomic filter of a supercomputer NIC. It takes
remote test-and-set and fetch-or requests on registered visited-bitmap
regions from four 128-bit ingress ports, answers a request locally when its
bits are already set in a cached copy of the word, and forwards every other
request to host memory over two ports. It is built in ASAP7 at 1.2 GHz as a
top level, `amf_top`, around eight copies of one hardened slice partition,
`amf_slice`, each with seven SRAM macros (56 in all).

![Routed top level of run r28, which the ECO keeps: eight slices beside the spine](doc/images/amf_top_final.png)

## Status

Release 1.2 is run r31, from a clean checkout: the flow and the ECO at
commit 3dd30d1, and the sign-off of both levels and the project's scripts
at commit 306944c (runs/r31_release_eco_scan.rst). The top is run r28's
frozen layout with the register replay ECO, whose served flip-flop is now
on scan chain 0, and the top's hand-off views come from that layout.
**The design is not signed off.**

- `amf_slice`: SIGNOFF PASS (28 checks; record not applicable in a
  recording run).
- `amf_top` (the ECO's configuration): SIGNOFF OPEN, 29 checks passed;
  open: ir, the drop of VDD at 1.63% against 1.6% (listed); record not
  applicable in the recording run. Setup is met, +3.0 ps at SS, and hold
  +11.6 ps at FF; function (bench 16 of 16), equivalence, frozen,
  crossings, clocks, exceptions, routing, lvs, drc, power and electrical
  pass.
- Own scripts on the ECO's layout: SLVT share, utilization, wells, slice
  balance, scan shift on 16 chains, the drop of each instance (24 of 24, worst 2.63% at
  1.25 times the power), the integrator check, the
  held-access test on the hand-off netlists (and its failure on the
  frozen netlist) and the slice's checks pass. The skew of the top's
  flip-flops reads 78.5 ps against 41.7 ps, and flat timing misses hold by
  4.4 ps at FF on `ing3_ready` (and 1.7 ps on `ing1_ready`), where the
  layout before the ECO, measured alike, reads -0.3 ps: the ECO moves the
  register from which the output delays count, not the paths.
- Open items stand in signoff/pending with their figures, causes and
  attempts: the top's VDD drop, the skew of the top's flip-flops, flat
  timing, placed slack, CI's time and eqcheck on the routed top.

## Targets and results

Every figure is from run r31 unless a run is named.

| Target | Limit | Result |
|---|---|---|
| Setup and hold, SS and FF, func and shift, slice | met | met (SIGNOFF PASS amf_slice) |
| Setup at SS, top, func and shift | met | met, +3.0 ps (r30: +2.5 ps) |
| Hold at FF, top | met | met, +11.6 ps |
| Port registers within the window of the mean (top clocks check) | 41.65 ps | passes (16 of 16) |
| Static drop, top with its slices, measured power | 1.6% | 1.63% VDD (fails by 0.03 points at the east end of the spine's rows); VSS passes |
| Skew of the top's flip-flops (own script) | 41.7 ps | 78.5 ps |
| Flat timing, top with its slices (own script) | met | setup met (+3.0 ps); hold -4.4 ps at FF on `ing3_ready`, -1.7 ps on `ing1_ready` |
| Every flip-flop on a scan chain, reset synchronizers aside | all | all, 16 chains shift |
| Setup after placement | within 42 ps | slice -9.5 ps, top -7.2 ps (r27) |
| Sustained hit rate, eight slices | 3,960 a 1,000 cycles | 3,989 |
| Local-hit latency | 8 cycles | 8 |
| Mutants, coverage, gate-level simulation, equivalence | pass | pass at both levels |
| lvs, drc, electrical, power | pass | pass at both levels |
| Die outline (2:3) | goal 213,715 um2 | 377.46 x 566.19 um, 213,714 um2 |

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF
PASS signs a level off. The synthesis, layout, simulation and equivalence
tools and their versions are listed in tools/. OpenROAD (pictures, timing of
the final stage's swaps, the integrator check), Verilator, ImageMagick, and
rumur with a C compiler (`make model`) are also needed. The ASAP7 platform is
read where OpenROAD-flow-scripts installs it (`$FLOW_HOME`).

## Build and test

- `make ci` is the test command: function checks with mutants (the
  frozen top, the ECO and the slice), synthesis, placement of both levels,
  equivalence, early sign-off, floorplan and gate checks, both levels
  through detailed routing to their final layouts and the ECO, a routed
  gate on each (no unrouted net, no violation of the router's DRC check,
  setup and hold met in both modes or listed as pending), equivalence of
  the routed slice, and the own checks on bad input. It takes longer than
  the 30-minute aim (signoff/pending, `ci_duration`), and eqcheck leaves
  the routed top undecided (`equivalence_routed_amf_top`).
- `make all` builds both levels to GDS in `build/` (link it to a scratch
  folder) and `make eco` adds the ECO to the top; `make signoff` runs the
  slice's sign-off, the ECO top's (signoff/amf_top_eco.toml), the
  project's scripts, the top's on the ECO's layout, and the checks of the
  hand-off views. `make record` (or `make signoff SIGNOFF_RECORD=--record`)
  renews runs/signoff.csv.
- `make handoff` gathers the views for integration: the slice's from its
  final layout, and the top's from its final layout with the ECO. `make
  handoff-check` reads them in a small chip, and `make handoff-replays`
  runs the bench's held-access test on the hand-off netlists, where it must
  pass, and on the netlist before the ECO, where it must fail. CI runs the
  integrator check but not the held-access test, whose two gate-level
  builds took 27 minutes side by side in run r31.

## ECO

The top is the frozen layout of run r28 with one ECO, the register replay
fix: a register access that the core served before a core reset is never
served again (interface specification, section 7). eco/reg_replay.patch
changes the register file's RTL and adds the bench run `reg_held_reset`;
make applies it to a copy of rtl/ and tb/. eco/reg_replay.tcl adds the
served flip-flop, a scan flip-flop put into chain 0 just ahead of the done
flip-flop, and four gates to the top's final layout, with every other cell
in place, and routes the 14 nets it touches again. rtl/ and the flow
scripts are the frozen design's, and signoff/amf_top.toml signs off the
layout before the ECO. A new run of the flow with the fixed RTL (run r29,
runs/r29_reg_replay_new_flow.rst) missed setup and hold on the ingress
capture registers, so the fix was made as an ECO.

## Documents

doc/ holds the specification, the interface specification, the
micro-architecture, constraints, both floorplans (the top's has the grid
definition and clock segments), the verification plan, the own checks, the
review findings and the integration notes. runs/ holds a record of every run
that decided something and short excerpts of the sign-off reports.
