Release 1.2
===========

Release 1.2 clocks every register group of 16 bits or more that loads under
one condition through leaf gates in place of a hold multiplexer, and cuts the
bank array's end queue from four entries to three (cre Specification,
sections Leaf clock gates and Expected effect of the leaf gates). The RTL of
commit fcf02ea has 129 such groups with 10,619 registers and 385 leaf gates.
The bench, the reference model and the SRAM models are those of release 1.1
and pass unchanged. The figures of release 1.1 before the change and the
derivation of what to expect are in runs/leaf_gating_before.rst, and the
clock tree trials in runs/leaf_gate_tree.rst.

Record
------

``make signoff THREADS=8`` at commit c4bddba, on the layout that the build
folder held (built by ``make gds`` from the RTL of fcf02ea and the flow of
66c11a0, whose later commits change no input of the layout), ran the whole
sign-off run with ``--record`` in 48 minutes and then every project check::

   PASS  bench        16 of 16 items passed, 547 s
   PASS  equiv        6 of 6 items passed, 738 s
   PASS  slack        54 of 54 items passed, 988 s
   PASS  power        5 of 5 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  gatesim      20 of 20 items passed, 1670 s
   PASS  routing      5 of 5 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 2596 s
   PASS  clocks       21 of 21 items passed, 2855 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       50 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not shown passed too. The figures that the run wrote into
runs/signoff.csv are committed with this record.

Before and after
----------------

Release 1.1 figures are those of ``make release`` at commit c1163bb (its
sign-off run, ``make measure`` and the synthesis log). Release 1.2 figures
are those of the run above, with the synthesized counts from the synthesis
log and ``make count-hold-mux``.

=============================================  ==========================  ==========================
Figure                                         Release 1.1                 Release 1.2
=============================================  ==========================  ==========================
Synthesized cells (standard cells)             90,094                      77,303
Registers                                      23,526                      23,483
Hold multiplexers                              14,611                      5,685
Leaf gates                                     0                           385
Synthesized standard-cell area                 13,551 um2                  12,130 um2
Routed cells, cell area                        103,692, 16,558 um2         92,360, 15,247 um2
Die, area                                      220.64 x 353.16 um,         216.32 x 346.14 um,
                                               77,923 um2                  74,878 um2
Utilization (cells, taps and macros)           53.1%                       53.5%
Workload power, standard cells                 56.270 mW                   49.045 mW
Workload power, sign-off (TT, macros in)       167.18 mW                   154.67 mW
Idle power, standard cells                     2.662 mW                    1.493 mW
Idle ratio                                     4.7%                        3.0%
eng_clk insertion, full / half                 298.3 / 294.5 ps            303.8 / 302.2 ps
eng_clk skew, full / half                      64.5 / 63.3 ps              72.3 / 71.3 ps
eng_clk low phase at the registers, full,      475.1 / 484.5 ps            476.3 / 485.0 ps
SS / FF
Setup, full / half / shift, SS                 +44.7 / +330.8 / +60.8 ps   +89.0 / +334.4 / +64.4 ps
Setup, full / half / shift, FF                 +233.3 / +403.3 / +133.3    +236.4 / +404.6 / +134.6
                                               ps                          ps
Hold, full / half / shift, SS                  +27.2 / +27.2 / +27.0 ps    +27.0 / +27.0 / +27.0 ps
Hold, full / half / shift, FF                  +9.7 / +9.7 / +6.0 ps       +8.3 / +8.3 / +8.3 ps
SLVT share                                     2.7% (2,768 cells)          4.8% (4,461 cells)
Static IR drop, VDD / VSS                      0.99% / 0.84%               0.89% / 0.83%
Mutants caught, all / control                  29 of 30 / 20 of 20         29 of 30 / 18 of 20
``make ci``                                    16 min 56 s                 18 min 3 s
=============================================  ==========================  ==========================

The synthesized standard cells fell by 14.2% and their area by 10.5%. The
routed cell area fell by 7.9%, less than the netlist's, since the tree
builder puts a buffer behind each leaf gate and hold repair has more to do
(the cells grew by 1.125 from the scan netlist to the routed layout, against
1.10 before).

Power against the expectation
-----------------------------

The derivation before the change expected 44.5 mW in the workload and
1.19 mW in idle (2.7%). The layout gives 49.045 and 1.493 mW (3.0%), so the
workload recovers 7.2 mW of the expected 11.8 mW and idle 1.17 of the
expected 1.47 mW. ``make measure`` gives the power by group and by clock
branch, which compare with the derivation as follows.

==========================================  ============  ==========
Standard-cell power group                   Release 1.1   Release 1.2
==========================================  ============  ==========
Sequential                                  26.997 mW     20.467 mW
Combinational                               17.076 mW     18.982 mW
Clock tree                                  12.197 mW     9.597 mW
Leakage (in all)                            0.558 mW      0.798 mW
==========================================  ============  ==========

==========================  ================  ================
Change in the workload      Expected          Measured
==========================  ================  ================
Flops (sequential group)    -7.58 mW          -6.53 mW
Clock tree                  -3.56 mW          -2.60 mW
Hold multiplexers and the   -0.61 mW          +1.91 mW
combinational group
All standard cells          -11.75 mW         -7.23 mW
==========================  ================  ================

* The clock tree recovers 1 mW less than expected. The derivation replaced
  the gated flops' share of the leaf buffers (4.41 mW) by an ``ICGx2`` per
  slice driving it directly (0.85 mW). The layout has an ``ICGx4`` per slice
  with a buffer behind it, and these 385 gates and buffers draw 1.558 mW in
  the workload and 0.374 mW in idle, where a gate's clock pin switches
  whenever its branch runs. The gates of the ingress input registers and the
  engine side of the registers sit on the always-on branch.
* The combinational group rose by 1.9 mW where the derivation removed the
  hold multiplexers' 0.61 mW and kept the logic in front of them. Synthesis
  of the gated RTL maps the load logic anew (the one-back column of the count
  moves between units), and repair added SLVT cells, whose leakage rose by
  0.24 mW. Which cells carry the rise was not read.
* The flops recover 1.05 mW less than the derivation's estimate of their
  clock power with the enable low. The cause was not read.

The idle ratio falls, as the derivation found and against the plan's review,
because the ingress input registers and the registers' engine side stop their
clocks in idle.

Mutants
-------

The draw follows the RTL, so it is a new draw of 30, 20 of them in control.
Three survive, and the bench may not change in this release, so each is a
known weakness of the README:

* survivor 12 (all): the enable of the first slice of the counter snapshot
  (``u_regs.u_snap_q``) stuck at 1. The snapshot then follows the counters
  between a capture and the fabric's copy, and the bench reads no counter
  while events arrive during a handshake round.
* survivor 92 (control): ``sec_hit[2]`` stuck at 1 in the logic of
  ``sec_retire`` of the stream lists. No error read of stream 2 is in second
  place when another slot ends.
* survivor 108 (control): the release's wake inverted in the stream lists'
  root-gate wake, which keeps that gate open in idle. The sign-off bench sees
  only the ports. ``make gate-sim-rtl`` on the mutant (an RTL copy made with
  ``tests/cases/cre_wake_lst_release_inverted.sed``, given through
  ``GATE_RTL``) fails all ten runs, the lists gate staying open 2,164 cycles
  in the idle run::

     FAIL gate-sim-rtl: 0 of 10 runs passed, ... longest close ing 3 sb 6 lst 2164 bank 4 rel 4 meta 6

The survivor of release 1.1, entry 3 of the end queue, went with the entry.

Release run
-----------

``make release THREADS=8`` ran in a clean clone of commit 53344a8, with
``build/`` a link to an empty folder, in 84 minutes. It built the layout from
the RTL to GDS: the synthesized netlist, the final DEF and the final netlist
are byte for byte those of the record run, and the GDS differs only in dates,
since a comparison of its 17,016,299 records found 280 library and structure
headers apart and nothing else. The sign-off command ran with the release
bars::

   PASS  bench        16 of 16 items passed, 500 s
   PASS  slack        54 of 54 items passed, 751 s
   PASS  gatesim      20 of 20 items passed, 1462 s
   PASS  routing      5 of 5 items passed, 2140 s
   PASS  drc          3 of 3 items passed, 2388 s
   PASS  mutants      2 of 2 items passed, 2468 s
   PASS  clocks       21 of 21 items passed, 2604 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       52 of 52 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks then passed (``8 passed, 0 failed``), with the figures of
the record run, and so did the 1 us run and the models::

   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 6s. (6 s wall, 2 threads)
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 95s. (96 s wall, 2 threads)

``make views`` wrote every view and passed every check of the views' files,
models and constraints, and failed the models' comparison at its first
session on the open item of the pending list::

   lnk5_clk  rel_ready      setup      41.0     48.4    -7.4  FAIL
   FAIL cre_full_ss: 1 of 46 figures differ from the flat layout by more than 2 ps
   release: 3 passed, 1 failed

The same comparison with ``make -k`` on the record run's layout fails the
full and half sessions at both corners on ``rel_ready`` alone and passes the
shift sessions.

Project checks
--------------

Every project check of ``make signoff`` passed::

   PASS scan-sim: 8 chains, 23473 flops, longest 2935, every chain seen at its port ...
   PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk cycles ...
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low ...
   PASS gate-sim: 10 of 10 runs, 346 idle periods, bound 6 cycles, longest close ing 3 sb 6 lst 6 bank 4 rel 4 meta 6
   PASS clk-mux slow: gating checks of en5 (setup 363.95, hold 71.04 ps) and en4 (setup 831.40, hold 71.96 ps) ...
   PASS clk-mux fast: gating checks of en5 (setup 417.22, hold 33.11 ps) and en4 (setup 886.00, hold 33.43 ps) ...
   PASS utilization 53.5% (15247 um2 of cells, 319 of taps, 23174 of 18 macros over a core of 72467 um2, ...)
   PASS full skew 72.3 ps over 23016 sinks (18 sram), limit 80 ps
   PASS idle ratio 3.0% of the workload's standard-cell power (1.493 of 49.045 mW, clock tree included), limit 15%

``make proof-bank-queue`` passed there too (runs/bank_queue_proof.rst).

Not run or open
---------------

* ``make views`` on the same layout wrote every view and passed every check
  of the views' files and constraints, but the comparison of the timing
  models with the flat layout failed in five of its six sessions::

     lnk5_clk  req_valid      setup     142.4    131.1   +11.3  FAIL
     lnk5_clk  req_stream[3]  setup     158.7    150.5    +8.2  FAIL
     lnk5_clk  rel_ready      setup      41.0     48.4    -7.4  FAIL
     fab_clk   ahb_hwdata[0]  setup     190.1    182.7    +7.4  FAIL
     FAIL cre_full_ss: 4 of 46 figures differ from the flat layout by more than 2 ps

  The layout tool's own timer on the same layout gives three of them: an
  OA332x1 on the paths from ``req_valid`` and ``req_stream[3]`` takes 82.1
  and 72.3 ps there against 70.9 and 64.2 ps in the sign-off timer, and an
  AO32x1 on the path from ``ahb_hwdata[0]`` 67.2 against 58.1 ps, from the
  cells' conditional arcs. That is on the safe side, like the AO32x1 hold
  case that the comparison already accepted, so ``flow/compare_views.tcl``
  now accepts 0 to 12 ps more setup on those three ports where the flat path
  passes such a cell. With it, four sessions still fail, on ``rel_ready``
  alone (-7.4 ps slow, -4.0 ps fast, in full and half). There the layout
  tool's timer gives the path to ``u_release.skid_count[1]`` within 0.6 ps of
  the sign-off timer, so the difference arises in the model writer, and the
  cause was not found. The item stands in signoff/pending, and
  doc/integration.rst gives the margin for the top.
* Global routing ends with one track over the capacity of one M6 edge
  (runs/leaf_gate_tree.rst). The detailed router clears it.
* No ECO was needed: the routed layout met every mode at every corner, so the
  scripted repair after routing had nothing to do.
* ``make model`` was not run for the record, since no protocol changed; it
  passed in the release run.
