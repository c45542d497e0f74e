Release 1.0
===========

Release 1.0 is commit 6f24320. ``make release THREADS=8`` ran in a clean
checkout of that commit, with ``build/`` a link to an empty folder, and built
the layout from the RTL to GDS before anything else. The layout's DEF and
netlist are byte for byte those of the layout of commit 67deb1f, on which the
sign-off run with ``--record`` wrote runs/signoff.csv.

Sign-off
--------

The sign-off command ran with the release bars (``--release``, which leaves
nothing open and compares every main figure with runs/signoff.csv), eight
jobs, in 58 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        54 of 54 items passed, 854 s
   PASS  gatesim      20 of 20 items passed, 1788 s
   PASS  routing      5 of 5 items passed, 1881 s
   PASS  ir           2 of 2 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  mutants      2 of 2 items passed, 2596 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks not shown passed too (placement, size, design, structure, grid,
coverage, crossings, lvs, macros, rtl, parasitics, electrical, corners,
power, exceptions, clocks, constrained, sdc). The five not applicable have
nothing to judge in this block: no frozen design, no antenna rules in the
kit, no committed views to rebuild, no hardened partition and no planted
fault.

=====================================  =========================  ================
Figure                                 Release run                Limit
=====================================  =========================  ================
Setup, full / half / shift, SS         +44.7 / +330.8 / +60.8 ps  >= 0
Hold, full / half / shift, FF          +9.7 / +9.7 / +6.0 ps      >= 0
Pulse width, worst                     +422.7 ps                  >= 0
Static IR drop, VDD / VSS              0.99% / 0.84%              <= 2.5%
Mutants caught, all / control          26 of 30 / 20 of 20        85% / 70%
Lines and branches covered             100% / 100%                90%
Die area                               77,923 um2                 <= 78,200 um2
Release throughput                     99.8%                      >= 99%
=====================================  =========================  ================

Project checks and hand-off
---------------------------

Every project check then passed, as did the release's own steps; the whole
``make release`` took 82 min 6 s and ended ``release: 4 passed, 0 failed``::

   PASS scan-sim: 8 chains, 23516 flops, longest 2940, every chain seen at its port ...
   PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk cycles after resets of 44.0 ns and 3 fab_clk edges
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low, limit 0.500 ns, ...
   PASS utilization 53.1% (16558 um2 of cells, 324 of taps, 23174 of 18 macros over a core of 75462 um2, ...)
   PASS slvt 2.7% of 103692 standard cells (R 95836, L 5088, SL 2768), ...
   PASS full insertion 298.3 ps over 23059 sinks (18 sram), limit 350 ps
   PASS full skew 64.5 ps over 23059 sinks (18 sram), limit 80 ps
   PASS half insertion 294.5 ps over 23059 sinks (18 sram), limit 350 ps
   PASS half skew 63.3 ps over 23059 sinks (18 sram), limit 80 ps
   PASS idle ratio 4.7% of the workload's standard-cell power (2.662 of 56.270 mW, clock tree included), limit 15%
   PASS full slow eng_clk phases measured at 23041 register and 18 sram clock pins
   views: every file written and every check passed after 386 s
   PASS cre_full_ss: 46 figures within 2 ps of the flat layout or explained
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 6s.
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 96s.

The four phase sessions, the six timing models, the six constraint read-backs
and the six model comparisons (46 figures in full and half, 20 in shift, each
at both corners) all passed; the lines above show one of each. The eng_clk
phases and the power of each clock branch are in doc/results.rst, and the
views and their comparison in doc/integration.rst, with the same figures as
the run on the layout of commit 67deb1f.

Before this run
---------------

A first ``make release`` in a clean clone of commit 67deb1f passed every
project check, ``make views``, the 1 us run and the models, but its sign-off
step stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release had passed ``--record`` with ``--release``. Commit 56f1a21 takes
``--record`` out of the release, the run with ``--record`` on that layout
gave SIGNOFF PASS with 27 checks (lock not applicable in that clone, which
has no locked copy beside it), and commit 6f24320 committed its figures.
Before that, a whole run on the layout of commit 1c2439d had failed
``electrical`` on one port, ``cpl_data[471]``, whose inverter the tree's
repair had folded into an AO22 (fixed by commit 67deb1f), and ``bench`` on
the rate-switch run's figure lines, which were not in the form that the
command reads (fixed by commit 1977d9d). ``make ci`` on a clean clone of
commit 56f1a21 passed its six steps in 18 min 28 s, beside the run with
``--record``.
