Release 1.4
===========

Release 1.4 reads the engine clock tree of release 1.3 region by region, tries
four ways to balance it by arrival time where it is built, and keeps the tree
builder's own tree with a check of its spread at the clock tree stage (run
record Engine clock tree of release 1.4). It finds and mends the cause of the
rise of the static drop on VDD, a cell rail with no via to its straps (run
record Static drop on VDD in release 1.4). The RTL of commit fcf02ea, the
synthesis settings and netlist, the constraints, the outline, the macros, the
pins and the bank regions are those of release 1.3. The changed scripts are
the power grid's (``flow/pdn.tcl``), the clock tree stage's check
(``flow/post_cts.tcl``) and global routing's M3 adjustment
(``flow/route_layers.tcl``).

Record
------

``make signoff THREADS=8`` at commit 5e7231c ran the whole sign-off run with
``--record`` in 57 minutes and then every project check. It ran on the layout
that the build folder held, whose stage keys were those of that commit: it had
been built by ``make gds`` from the same scripts in a copy of the build
folder, up to the clock tree before the M3 adjustment and from global routing
on after it, and the flow's checksum of the clock tree database was the same
in both builds::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 137 s
   PASS  slack        54 of 54 items passed, 1199 s
   PASS  power        5 of 5 items passed, 1411 s
   PASS  routing      5 of 5 items passed, 1972 s
   PASS  ir           2 of 2 items passed, 1999 s
   PASS  gatesim      24 of 24 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2831 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  clocks       21 of 21 items passed, 3420 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       52 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not shown passed too. Some of its items::

   setup/full/SS 0.062773 ns (at least 0), rel_ready to u_release.skid_count[2]$_DFF_P_/D
   output_setup/full/SS 0.18694 ns (at least 0), u_tag_alloc.offer_valid$_DFFE_PP_/QN to req_ready
   hold/full/FF 0.009839 ns (at least 0), u_release.u_out.g_slice[0].q_reg[9]$_DFF_P_/QN to u_release.g_skid[4].u_entry.g_slice[0].q_reg[9]$_DFF_P_/SI
   setup/shift/SS 0.062589 ns (at least 0), u_clk_mux.u_rate5_b/QN to u_clk_mux.u_en5/D
   ir drop/VDD 0.89543 % (at most 2.5), 6.27 mV at u_meta_store.u_meta_ing.u_ram (21.298, 173.184)
   ir drop/VSS 0.83 % (at most 2.5), 5.81 mV at u_meta_store.u_meta_ing.u_ram (21.298, 172.8)
   routing opens 0 of 101861 signal nets open
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures that the run wrote into runs/signoff.csv are committed with this
record. The project checks then passed (``8 passed, 0 failed``)::

   PASS scan-sim: 8 chains, 23473 flops, longest 2935, every chain seen at its port ...
   PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk cycles ...
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low ...
   PASS gate-sim: 12 of 12 runs, 383 idle periods, bound 6 cycles, longest close ing 3 sb 6 lst 6 bank 4 rel 4 meta 6
   PASS clk-mux slow: gating checks of en5 (setup 362.91, hold 71.93 ps) and en4 (setup 830.35, hold 72.96 ps) ...
   PASS clk-mux fast: gating checks of en5 (setup 416.36, hold 33.73 ps) and en4 (setup 885.33, hold 34.00 ps) ...
   PASS utilization 54.0% (15709 um2 of cells, 319 of taps, 23174 of 18 macros over a core of 72561 um2, ...
   PASS slvt 4.6% of 99045 standard cells (R 89172, L 5319, SL 4554) ...
   PASS full skew 76.3 ps over 23016 sinks (18 sram), limit 80 ps ...
   PASS half skew 75.4 ps over 23016 sinks (18 sram), limit 80 ps ...
   PASS idle ratio 3.4% of the workload's standard-cell power (1.766 of 51.275 mW, clock tree included), limit 15%

``make proof-bank-queue`` passed there too.

``make views`` on the same layout wrote every view, passed every check of the
views' files, models and constraints, and passed all six comparisons of the
models with the flat layout, the largest difference being 1.2 ps
(``cpl_sop`` hold, full, slow); the comparison of the bad model failed as it
must::

   PASS cre_full_ss: 46 figures within 2 ps of the flat layout
   PASS cre_full_ff: 46 figures within 2 ps of the flat layout
   PASS cre_half_ss: 46 figures within 2 ps of the flat layout
   PASS cre_half_ff: 46 figures within 2 ps of the flat layout
   PASS cre_shift_ss: 20 figures within 2 ps of the flat layout
   PASS cre_shift_ff: 20 figures within 2 ps of the flat layout
   == the comparison on a bad model
   lnk5_clk  rel_ready      setup      44.3     51.4    -7.1  FAIL
   views: every file written and every check passed after 399 s

Before and after
----------------

Release 1.3 figures are those of its record (runs/release_1_3.rst), apart
from the rows on the tree before the balance, which come from the layout of
release 1.3 rebuilt at commit f7ebe10 (run record Engine clock tree of release
1.4). Release 1.4 figures are those of the run above.

=============================================  ==========================  ==========================
Figure                                         Release 1.3                 Release 1.4
=============================================  ==========================  ==========================
Synthesized cells (standard cells)             77,674                      77,674
Registers                                      23,483                      23,483
Routed cells, cell area                        97,950, 15,637 um2          99,045, 15,709 um2
Die, utilization (cells, taps and macros)      216.43 x 346.41 um, 53.9%   216.43 x 346.41 um, 54.0%
Global routing overflow, tightest area         0, 97%                      0, 100%
eng_clk skew of the tree as built, full        87.1 ps                     76.3 ps
Late arrivals' spread, tree as built           40.7 ps                     27.5 ps
Spread at the clock tree stage (placement)     36.3 ps                     27.7 ps
Buffers of the balance after routing           87                          0
Hold buffers of the repair after it            316                         0 (one cell resized)
eng_clk skew, full / half                      76.0 / 75.0 ps              76.3 / 75.4 ps
eng_clk insertion, full / half                 321.9 / 319.7 ps            329.5 / 327.6 ps
eng_clk low phase at the registers, full,      471.6 / 484.4 ps            470.5 / 486.3 ps
SS / FF
Setup, full / half / shift, SS                 +77.8 / +332.3 / +62.3 ps   +62.8 / +332.6 / +62.6 ps
Setup, full / half / shift, FF                 +237.2 / +403.5 / +133.5    +226.4 / +403.8 / +133.8
                                               ps                          ps
Hold, full / half / shift, SS                  +28.5 / +28.5 / +28.5 ps    +31.1 / +31.1 / +31.1 ps
Hold, full / half / shift, FF                  +7.0 / +7.0 / +7.0 ps       +9.8 / +9.8 / +9.4 ps
Hold into the lockup latches, shift, SS / FF   +77.6 / +31.6 ps            +68.2 / +25.5 ps
Output setup / hold, worst of all modes        +176.8 / +39.6 ps           +186.9 / +40.8 ps
Workload power, standard cells                 50.525 mW                   51.275 mW
Workload power, sign-off (TT, macros in)       156.75 mW                   157.42 mW
Idle power, standard cells, ratio              1.533 mW, 3.0%              1.766 mW, 3.4%
SLVT share                                     3.7% (3,580 cells)          4.6% (4,554 cells)
Static IR drop, VDD / VSS                      2.02% / 0.84%               0.90% / 0.83%
Models against the flat layout, largest        0.8 ps                      1.2 ps
difference
Mutants caught, all / control                  30 of 30 / 19 of 20         30 of 30 / 19 of 20
=============================================  ==========================  ==========================

The figures that moved by more than 5 ps or one point:

* The skew of the tree as built fell from 87.1 to 76.3 ps in full, and the
  balance after routing, which kept 87 buffers in release 1.3, keeps none, so
  the hold repair after it adds no hold buffer (316 in release 1.3). The tree
  is the tree builder's own, built by the same script as in release 1.3. The
  mended power grid moved the placement, and on the new placement the tree
  builder's tree spreads its late arrivals over 27.5 ps where it spread them
  over 40.7 ps before. The skew after the balance rose by 0.3 ps.
* The insertion delay rose by 7.6 ps in full and 7.9 ps in half, to 329.5
  and 327.6 ps, because the tree builder built a tree two to three stages
  deeper, which reaches every branch at about the same time and no sink much
  earlier. The latest sink is a stream-list register. The limit is 350 ps and
  the aim 330 ps.
* The static drop on VDD fell from 2.02% to 0.90%, the level of VSS (0.83%),
  after the grid reached the bottom VDD rail of the band's first row above the
  south banks.
* Setup in full at the slow corner fell by 15.0 ps, to +62.8 ps, and at the
  fast corner by 10.8 ps. Its worst path is now the input ``rel_ready`` to the
  release's skid count, which the last sizing of the layout left in
  low-threshold cells where release 1.3 had super-low-threshold ones; the
  same path takes 42.2 ps longer from the pin to the register (the project's
  own timer session, 1.3 and 1.4 layouts, full, slow corner) and had +91.8 ps
  on release 1.3's layout. The worst path of release 1.3, from bank 4's write
  buffer valid bit, has lost the balance buffer on its launching leaf. The
  shift mode's worst path, the multiplexer's enable (+62.6 ps), is unchanged.
* The worst output setup rose from +176.8 to +186.9 ps: chain 0 still ends on
  a bank read data register, whose leaf no longer has a balance buffer, and
  the worst port is now ``req_ready`` from the tag allocator's offer. The run
  record Engine clock tree of release 1.4 names the ports and paths of
  releases 1.2 and 1.3.
* The low phase of eng_clk at the register clock pins in full at the slow
  corner shortened by 1.1 ps, to 470.5 ps, against the aim that it must not
  shorten; at the fast corner it lengthened by 1.9 ps. The deeper tree adds
  stages whose rise and fall delays differ. The library's pulse-width check
  keeps 419.7 ps of slack.
* The idle power rose by 0.233 mW, to 1.766 mW (3.4% of the workload's), and
  the workload's by 0.750 mW, mostly in the clock tree, which is deeper on the
  always-on and fabric branches that run in idle.
* The SLVT share rose by 0.9 points, to 4.6%, and the routed cells by 1.1%.
* The tightest area of global routing rose from 97% to 100% of what detailed
  routing can fill, at one M3 edge west of the north channels, with M3's
  adjustment at a fifth instead of a quarter.
* The mean arrival of ``fab_clk`` at its registers rose from 174.8 to
  201.2 ps at the slow corner (doc/integration.rst), because the tree
  builder built that tree three levels deeper (nine against six).

Release run
-----------

``make release THREADS=8`` ran in a clean clone of commit 9380727, with
``build/`` a link to an empty folder, in 102 minutes, beside the CI run below. It built the layout from the
RTL to GDS: the synthesized netlist, the final DEF, the final netlist and the
SPEF are byte for byte those of the record run. The sign-off command ran with
the release bars::

   PASS  bench        18 of 18 items passed, 604 s
   PASS  slack        54 of 54 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1824 s
   PASS  routing      5 of 5 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2801 s
   PASS  clocks       21 of 21 items passed, 3463 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks then passed (``8 passed, 0 failed``) with the figures of
the record run, ``make views`` passed every check and all six comparisons (the
bad model failing on ``rel_ready`` alone), and the 1 us run and the protocol
models passed::

   8 passed, 0 failed
   views: every file written and every check passed after 404 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 7s. (7 s wall, 2 threads)
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 98s. (98 s wall, 2 threads)
   release: 4 passed, 0 failed

The machine lacked the Debian package ``rumur`` at the start of the session,
and it was installed (``apt-get install rumur``, version 2025.02.02) before
the release run.

``make ci`` (``.ci/run``) on a clean clone of commit 9380727 passed all eight
steps in 1,138 s (18 min 58 s), with an empty ``HOME``. It ran beside the
release run's own checks, views and 1 us run, so the machine was shared; on a
quiet machine release 1.3's took 11 min 58 s.

Not run or open
---------------

* The 72 ps aim for the skew of the tree as built is missed (76.3 ps in full,
  75.4 ps in half), with what limits it in the run record Engine clock tree of
  release 1.4.
* Three of the four tree designs were judged at global routing only, and the
  first versions of the first design kept no overflow figure.
* The lockup latches were timed in shift with the project's own timer session
  only (run record Engine clock tree of release 1.4 gives the figures); the
  sign-off run's shift mode covers them among all paths.
