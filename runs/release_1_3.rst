Release 1.3
===========

Release 1.3 makes the timing models agree with the flat layout and brings
the layout back to detailed routing with no global routing overflow. The RTL
of commit fcf02ea is unchanged. Synthesis and the layout leave out the full
adder ``FAx1`` and the models are written with joint-input timing off (run
record Timing models of release 1.3). Each bank's write side and the read
data of the west end pairs are placed over their own bank, the bank write
registers are padded in global placement, and the placement aims at 85% of
the routing tracks. The engine clock is balanced on the routed layout and
hold is repaired after it (run record Global routing overflow of release
1.3). The bench gains the runs ``snapshot`` and ``secondplace`` for two
survivors of the release 1.2 draw (run record Mutants: tests for the
survivors of release 1.2).

Record
------

``make signoff THREADS=8`` at commit d507909, on the layout that the build
folder held (built by ``make gds`` at that commit), ran the whole sign-off
run with ``--record`` in 43 minutes and then every project check::

   PASS  bench        18 of 18 items passed, 393 s
   PASS  slack        54 of 54 items passed, 687 s
   PASS  power        5 of 5 items passed, 1572 s
   PASS  routing      5 of 5 items passed, 2179 s
   PASS  gatesim      24 of 24 items passed, 2261 s
   PASS  ir           2 of 2 items passed, 2274 s
   PASS  clocks       21 of 21 items passed, 2461 s
   PASS  drc          3 of 3 items passed, 2500 s
   PASS  mutants      2 of 2 items passed, 2593 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       52 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not shown passed too. The figures that the run wrote into
runs/signoff.csv are committed with this record. The project checks passed
(``8 passed, 0 failed``)::

   PASS scan-sim: 8 chains, 23473 flops, longest 2935, every chain seen at its port ...
   PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk cycles ...
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low ...
   PASS gate-sim: 12 of 12 runs, 383 idle periods, bound 6 cycles, longest close ing 3 sb 6 lst 6 bank 4 rel 4 meta 6
   PASS clk-mux slow: gating checks of en5 (setup 363.77, hold 71.17 ps) and en4 (setup 831.02, hold 72.38 ps) ...
   PASS clk-mux fast: gating checks of en5 (setup 416.98, hold 33.24 ps) and en4 (setup 885.90, hold 33.58 ps) ...
   PASS utilization: 53.9% (15637 um2 of cells, 319 of taps, 23174 of 18 macros over a core of 72561 um2, ...)
   PASS full skew 76.0 ps over 23016 sinks (18 sram), limit 80 ps
   PASS idle ratio 3.0% of the workload's standard-cell power (1.533 of 50.525 mW, clock tree included), limit 15%

``make proof-bank-queue`` passed there too. ``make views`` on the same layout
wrote every view, passed every check of the views' files, models and
constraints, and passed all six comparisons of the models with the flat
layout, the largest difference being 0.8 ps, and the comparison of the bad
model failed as it must::

   PASS cre_full_ss: 46 figures within 2 ps of the flat layout
   PASS cre_full_ff: 46 figures within 2 ps of the flat layout
   PASS cre_half_ss: 46 figures within 2 ps of the flat layout
   PASS cre_half_ff: 46 figures within 2 ps of the flat layout
   PASS cre_shift_ss: 20 figures within 2 ps of the flat layout
   PASS cre_shift_ff: 20 figures within 2 ps of the flat layout
   == the comparison on a bad model
   lnk5_clk  rel_ready      setup      12.8     19.9    -7.1  FAIL
   views: every file written and every check passed after 331 s

With that, the ``views`` row left signoff/pending, which is now empty.

Before and after
----------------

Release 1.2 figures are those of its record (runs/release_1_2.rst). Release
1.3 figures are those of the run above, with the synthesized counts from the
synthesis log and ``make count-hold-mux``.

=============================================  ==========================  ==========================
Figure                                         Release 1.2                 Release 1.3
=============================================  ==========================  ==========================
Synthesized cells (standard cells)             77,303                      77,674
Registers                                      23,483                      23,483
Hold multiplexers                              5,685                       5,648
Synthesized standard-cell area                 12,130 um2                  12,166 um2
Routed cells, cell area                        92,360, 15,247 um2          97,950, 15,637 um2
Die, area                                      216.32 x 346.14 um,         216.43 x 346.41 um,
                                               74,878 um2                  74,974 um2
Utilization (cells, taps and macros)           53.5%                       53.9%
Global routing overflow                        1 track, one M6 edge        0, tightest area 97%
Workload power, standard cells                 49.045 mW                   50.525 mW
Workload power, sign-off (TT, macros in)       154.67 mW                   156.75 mW
Idle power, standard cells                     1.493 mW                    1.533 mW
Idle ratio                                     3.0%                        3.0%
eng_clk insertion, full / half                 303.8 / 302.2 ps            321.9 / 319.7 ps
eng_clk skew, full / half                      72.3 / 71.3 ps              76.0 / 75.0 ps
eng_clk low phase at the registers, full,      476.3 / 485.0 ps            471.6 / 484.4 ps
SS / FF
Setup, full / half / shift, SS                 +89.0 / +334.4 / +64.4 ps   +77.8 / +332.3 / +62.3 ps
Setup, full / half / shift, FF                 +236.4 / +404.6 / +134.6    +237.2 / +403.5 / +133.5
                                               ps                          ps
Hold, full / half / shift, SS                  +27.0 / +27.0 / +27.0 ps    +28.5 / +28.5 / +28.5 ps
Hold, full / half / shift, FF                  +8.3 / +8.3 / +8.3 ps       +7.0 / +7.0 / +7.0 ps
SLVT share                                     4.8% (4,461 cells)          3.7% (3,580 cells)
Static IR drop, VDD / VSS                      0.89% / 0.83%               2.02% / 0.84%
Models against the flat layout, largest        11.3 ps, 3 allowances,      0.8 ps, no allowance
difference                                     ``rel_ready`` failing
Mutants caught, all / control                  29 of 30 / 18 of 20         30 of 30 / 19 of 20
``make ci``                                    18 min 3 s                  11 min 58 s
=============================================  ==========================  ==========================

The figures that moved by more than 5 ps or one point:

* Insertion rose by 18.1 ps in full and 17.5 ps in half. The regions move the
  write side of every bank and the read data of four banks to the band's
  edges over the banks, so the tree reaches further, and its latest sinks are
  now the forwarding words of the release's metadata copy at the east end
  (``u_meta_store.g_copy[1].fwd_word``), at the end of a chain of small
  buffers below the metadata root gate. The clock balance moves no leaf past
  the latest arrival, so it adds nothing here. The limit is 350 ps.
* Setup in full at the slow corner fell by 11.2 ps, to +77.8 ps. The worst
  path starts at bank 4's write buffer valid bit (``buf_valid0``) and ends in
  the release's plan register of stream 7. The clock balance gave the bank
  register's leaf one more buffer, which takes the launch 36.4 ps later at
  the slow corner. The worst path of all modes is the multiplexer's enable
  path in shift (+62.3 ps), as in release 1.2 (+64.4 ps).
* The static IR drop on VDD rose from 0.89% to 2.02%, within the limit of
  2.5%. Its worst point lies at the east end of the south row next to bank 7
  (209.7, 87.2 um), on a repair buffer, beside the region that now holds
  bank 7's write buffers and write data drivers. The drop was not mapped
  further, and the grid is unchanged.
* The routed cells rose by 6.1%, from the hold buffers after the balance
  (316), the balance buffers (87), the rebuffering of the longer nets between
  the ingress, the regions and the release, and the adders mapped to other
  cells. The cell area rose by 2.6%.

Hold at the fast corner fell by 1.3 ps and the skew rose by 3.7 ps in full,
so the skew keeps 4.0 ps of margin against 7.7 ps before.

Release run
-----------

``make release THREADS=8`` ran in a clean clone of commit f7ebe10, with
``build/`` a link to an empty folder, in 71 minutes. It built the layout from
the RTL to GDS: the synthesized netlist, the final DEF, the final netlist and
the SPEF are byte for byte those of the record run, and the GDS differs only
in dates, since a comparison of its 17,877,679 records found the library
header and 285 structure headers apart and nothing else. The sign-off command
ran with the release bars::

   PASS  bench        18 of 18 items passed, 206 s
   PASS  slack        54 of 54 items passed, 868 s
   PASS  routing      5 of 5 items passed, 1529 s
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  mutants      2 of 2 items passed, 2169 s
   PASS  clocks       21 of 21 items passed, 2498 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks then passed (``8 passed, 0 failed``) with the figures of
the record run, ``make views`` passed every check and all six comparisons
(the bad model failing as it must), and the 1 us run passed::

   PASS cre_full_ss: 46 figures within 2 ps of the flat layout
   ...
   PASS cre_shift_ff: 20 figures within 2 ps of the flat layout
   views: every file written and every check passed after 239 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256

``make model`` failed in the release, because the machine lacked the
Debian package ``rumur``, which the README names::

   run_models: rumur not found (rumur is the Debian package rumur)
   release: 3 passed, 1 failed

After ``apt-get install rumur`` (version 2025.02.02), ``make model`` in the
same clone passed in 87 s::

   PASS cre_msg: 95164 states, 2165052 rules fired in 5s. (5 s wall, 2 threads)
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 71s. (71 s wall, 2 threads)

Second release run
------------------

``make release THREADS=8`` was then run again as a whole, in a new clean
clone of commit f7ebe10 with ``build/`` a link to an empty folder, on the
same machine with ``rumur`` installed. Every step passed, in 62 minutes::

   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   8 passed, 0 failed
   views: every file written and every check passed after 229 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 5s. (5 s wall, 2 threads)
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 71s. (71 s wall, 2 threads)
   release: 4 passed, 0 failed

The sign-off command's checks all passed, with ``record`` at 54 of 54, and the
six model comparisons passed with the bad model failing on ``rel_ready``
alone. The synthesized netlist, the final DEF, the final netlist and the SPEF
are byte for byte those of the first release run. The GDS files differ, and
were not compared record by record this time. The first run found them
different only in header dates.

Not run or open
---------------

* ``make ci`` (``.ci/run``) on a clean clone of commit f7ebe10, alone on the
  machine, passed in 718 s (11 min 58 s): 8 passed, 0 failed. A clone of
  commit 8f63c43 took 998 s with a sign-off run beside it.
* In the first release run ``make model`` failed for the missing package.
  The second run passed every step, the models included.
* The IR drop's rise was not traced beyond its worst point.
