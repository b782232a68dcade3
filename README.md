# Flagstaff-AMF

Flagstaff-AMF is the remote atomic filter of a supercomputer NIC. It takes
remote test-and-set and fetch-or requests on registered visited-bitmap
regions from four 128-bit ingress ports, answers a request locally when its
bits are already set in a cached copy of the word, and forwards every other
request to host memory over two ports. It is built in ASAP7 at 1.2 GHz as a
top level, `amf_top`, around eight copies of one hardened slice partition,
`amf_slice`, each with seven SRAM macros (56 in all).

![Routed top level of run r27: eight slices beside the spine](doc/images/amf_top_final.png)

## Status

Release 1.0 is run r27: one `make signoff` from a clean checkout of commit
d460dce (runs/r27_release.rst). **The design is not signed off.**

- `amf_slice`: SIGNOFF PASS (28 checks; lock N/A in the checkout outside
  the workspace, where `signoff lock` passes).
- `amf_top`: not signed off. Setup misses by 2.8 ps at SS on 7 of 67,986
  endpoints (-4.5 ps in all); hold is met; lvs, drc, power, electrical,
  gatesim, equiv and mutants pass. The whole run was stopped with the
  session before its last checks; those were run alone on the same build
  afterwards (`--only`): clocks, exceptions, constrained and sdc pass, and
  the drop reads 1.63% on VDD (fails by 0.03 points, at the east end of
  the spine's rows) and 1.58% on VSS (passes; r26: 2.64%) against 1.6%.
  So the top has no verdict line on record.
- The project's own skew of the top's flip-flops is 78.5 ps against 41.7 ps,
  and placed slack is -9.5 ps (slice) and -7.2 ps (top) before the trees.

Run r28 (runs/r28_final_sizing.rst) is a trial of the final stage at
commit 3f619ce, which resizes drivers on the paths near the setup limit and
takes the threshold swaps in passes, on r27's ECO database. A clean
checkout of that commit builds the same final layout again, byte for byte.
Sign-off's slack, clocks and electrical checks alone (`--only`, so no
verdict) ran on the trial's layout: every timing item passes, setup
+3.0 ps at SS and hold +11.6 ps at FF, and electrical passes; the clocks
check had not finished when this revision was made. The whole sign-off of
r28 has not run.

Each miss stands in signoff/pending with its cause and the attempts made.

## Targets and results

Every figure is from run r27 unless a run is named; r27 is `make signoff`
at commit d460dce, with `make slice-gate top-gate handoff handoff-check
clock-segments readme-image` on the same build.

| Target | Limit | Result |
|---|---|---|
| Setup and hold, SS and FF, func and shift, slice | met | met (SIGNOFF PASS amf_slice) |
| Setup at SS, top, func | met | -2.8 ps on 7 of 67,986 endpoints (r26: -18.1 ps on 1); r28 trial, slack check alone: met, +3.0 ps |
| Hold, top | met | met |
| Port registers within the window of the mean (top clocks check) | 41.65 ps | passes (sign-off's clocks check alone on the r27 build; r26: 49.0 ps); 26.31 ps by the final stage's timing tool |
| Static drop, top with its slices, measured power | 1.6% | 1.63% VDD, 1.58% VSS (drop check alone on the r27 build; r26: 2.64% VSS) |
| Skew of the top's flip-flops (own script) | 41.7 ps | 78.5 ps (510.3 to 588.8 ps at SS) |
| Flat timing, top with its slices (own script) | met | setup -2.0 ps on 1 endpoint, hold -2.9 ps on 2 outputs; r28 trial: setup met, hold -0.3 ps on 1 output |
| Setup after placement | within 42 ps | slice -9.5 ps, top -7.2 ps |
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

- `make ci` is the test command: function checks with mutants, synthesis,
  placement of both levels, equivalence, early sign-off, floorplan and gate
  checks, and the own checks on bad input.
- `make all` builds both levels to GDS in `build/` (link it to a scratch
  folder); `make signoff` runs both sign-offs, slice first, and the
  project's scripts; `make handoff` gathers the views for integration.

## Documents

doc/ holds the specification, the interface specification, the
micro-architecture, constraints, both floorplans (the top's has the grid
definition and clock segments), the verification plan, the own checks, the
review findings and the integration notes. runs/ holds a record of every run
that decided something and short excerpts of the sign-off reports.
