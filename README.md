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

Release 1.1 is run r30: one `make signoff` from a clean checkout of commit
3902ba8, in which the top is run r28's frozen layout with the register
replay ECO (runs/r30_release_eco.rst). **The design is not signed off.**

- `amf_slice`: SIGNOFF PASS (29 checks).
- `amf_top` (the ECO's configuration): SIGNOFF FAIL, 29 checks passed;
  failed: record; open: ir. Setup is met, +2.5 ps at SS, and hold +11.6 ps
  at FF; function, equivalence, frozen, crossings, clocks, exceptions,
  routing, lvs, drc, power and electrical pass. The drop reads 1.63% on
  VDD against 1.6% (listed). The record check failed because
  runs/signoff.csv still holds run r25's figures of the top (power
  without the slices, a failing setup); that row is now listed, and the
  next `make record` renews the file.
- Own scripts on the ECO's layout: SLVT share, utilization, wells, slice
  balance, scan shift on 16 chains, the drop of each instance (24 of 24,
  worst 2.63% at 1.25 times the power) and the slice's checks pass; the skew of the top's
  flip-flops reads 78.5 ps against 41.7 ps, and flat timing misses hold by
  4.4 ps at FF on `ing3_ready` (and 1.7 ps on `ing1_ready`).
- Open items stand in signoff/pending with their figures, causes and
  attempts: the top's VDD drop, the skew of the top's flip-flops, flat
  timing, placed slack, CI's time and eqcheck on the routed top.

## Targets and results

Every figure is from run r30 (`make signoff` at commit 3902ba8) unless a
run is named.

| Target | Limit | Result |
|---|---|---|
| Setup and hold, SS and FF, func and shift, slice | met | met (SIGNOFF PASS amf_slice) |
| Setup at SS, top, func and shift | met | met, +2.5 ps (r27: -2.8 ps on 7 endpoints) |
| Hold at FF, top | met | met, +11.6 ps |
| Port registers within the window of the mean (top clocks check) | 41.65 ps | passes (16 of 16) |
| Static drop, top with its slices, measured power | 1.6% | 1.63% VDD (fails by 0.03 points at the east end of the spine's rows); VSS passes |
| Skew of the top's flip-flops (own script) | 41.7 ps | 78.5 ps |
| Flat timing, top with its slices (own script) | met | setup met (+3.0 ps); hold -4.4 ps at FF on `ing3_ready`, -1.7 ps on `ing1_ready` |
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
