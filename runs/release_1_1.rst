Release 1.1
===========

Release 1.1 is commit c1163bb. It changes no RTL and no input of the layout
flow, and adds to the bench, the proofs and the project's checks: the SRAM
models' counts of each macro's enabled cycles against the reference model,
the macro clock stop and the timeout after idle periods in the bench
(runs/bench_power_checks.rst), the root-gate monitor beside the bench's runs
(runs/root_gates.rst), the timing of the clock multiplexer's enables
(runs/clk_mux_timing.rst), and the proofs of the bank array's end queue
(runs/bank_queue_proof.rst) and of the stream lists' tag bound
(runs/stream_lists_proof.rst).

``make release THREADS=8`` ran in a clean clone of that commit, with
``build/`` a link to an empty folder, and built the layout from the RTL to GDS
before anything else. The synthesized netlist, the final DEF and the final
netlist are byte for byte those of release 1.0. The GDS differs only in the
modification and access dates of its library and structure headers: a
comparison of every GDS record of the two files found 18,951,298 records
equal apart from the dates of 276 such headers.

Record
------

Before the release, ``make signoff`` at commit 9ed5851, on the release 1.0
layout that the build folder already held, ran the whole sign-off run with
``--record`` (SIGNOFF PASS, 28 checks, record not applicable since it wrote
the file) and every project check, ``8 passed, 0 failed`` in 77 minutes.
Commit c1163bb holds the figures that it wrote into runs/signoff.csv. Two
moved: the new ``bench_timeout_after_idle_cycles`` (199) and the workload
power (167.18 mW, 167.51 before). The mutant figures are not record figures.

Sign-off
--------

The sign-off command ran with the release bars, eight jobs, in 58 minutes::

   PASS  bench        16 of 16 items passed, 336 s
   PASS  slack        54 of 54 items passed, 803 s
   PASS  gatesim      20 of 20 items passed, 1758 s
   PASS  routing      5 of 5 items passed, 2646 s
   PASS  mutants      2 of 2 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 2921 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       52 of 52 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks not shown passed too. The five not applicable have nothing to
judge here, as in release 1.0.

=====================================  =========================  ================
Figure                                 Release 1.1                Release 1.0
=====================================  =========================  ================
Mutants caught, all / control          29 of 30 / 20 of 20        26 of 30 / 20 of 20
Setup / hold, worst                    +44.7 / +6.0 ps            +44.7 / +6.0 ps
Workload power (sign-off)              167.18 mW                  167.51 mW
Die area                               77,923 um2                 77,923 um2
Lines and branches covered             912 / 381 of 912 / 381     the same
=====================================  =========================  ================

The survivor is entry 3 of the bank array's end queue, which
``make proof-bank-queue`` proves is never used.

Project checks and hand-off
---------------------------

Every project check of ``make signoff`` passed::

   PASS scan-sim: 8 chains, 23516 flops, longest 2940, every chain seen at its port ...
   PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk cycles ...
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low ...
   PASS gate-sim: 10 of 10 runs, 346 idle periods, bound 6 cycles, longest close ing 3 sb 6 lst 6 bank 4 rel 4 meta 6
   PASS clk-mux slow: gating checks of en5 (setup 362.84, hold 71.89 ps) and en4 (setup 831.02, hold 72.31 ps) ...
   PASS clk-mux fast: gating checks of en5 (setup 416.10, hold 33.96 ps) and en4 (setup 885.80, hold 33.59 ps) ...
   PASS utilization 53.1% (16558 um2 of cells, 324 of taps, 23174 of 18 macros over a core of 75462 um2, ...)
   PASS full skew 64.5 ps over 23059 sinks (18 sram), limit 80 ps
   PASS idle ratio 4.7% of the workload's standard-cell power (2.662 of 56.270 mW, clock tree included), limit 15%
   views: every file written and every check passed after 398 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 7s.
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 97s.
   release: 4 passed, 0 failed

``make proof-bank-queue`` passed among them (its PDR task 65 s). The
measurements, the views and their comparison gave the figures of release 1.0.
The whole ``make release`` took 93 min 28 s, against 82 min for release 1.0;
the 1 us run spent about 15 minutes compiling the bench with its new checks.

``make ci`` on a clean clone of commit c1163bb, run through ``.ci/run`` beside
the release's sign-off run, passed its eight steps in 16 min 56 s (the bench,
mutants and coverage step in 6 min 45 s, the early sign-off about 12 minutes).

Not done in this release: the assumption of the stream lists' proof is still
unproved (runs/stream_lists_proof.rst), and the entry of the README's
weaknesses on it stands.
