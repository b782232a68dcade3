=====================================
Run r05: bench on the credit channels
=====================================

1 Run
=====

The sign-off command's bench check (``--only lock,design,bench``) ran the
twelve bench runs in Verilator on the RTL with credit-based slice channels,
first with two input-buffer credits a slice and then with three.

2 Result
========

Every run passed in both. The figures are listed below.

=================================  ==============  ==============  ========
Figure                             Two credits     Three credits   Goal
=================================  ==============  ==============  ========
``bench_hit_rate_milli``           3,816           3,994           3,960
``bench_hit_latency_cycles``       8               8               8
Bench time, twelve runs            not recorded    102 s           40 s
=================================  ==============  ==============  ========

3 Diagnosis and fix
===================

With two credits, a slice took two requests every three cycles, because a
returned credit is counted at the end of its cycle and spent in the next, and
so the ingress ports were ready in only 95.6% of lane-cycles during the
storm. The slice input buffer now holds three requests and the spine three
credits, which carries one request a cycle into a slice with no path from the
slice through the spine and back.

The twelve runs took 102 s on a machine loaded with placement runs, against
the 40 s that the sign-off command aims at. Unloaded, the bench author's own
Verilator build took about 7 s of CPU for the twelve runs.
