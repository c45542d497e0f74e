Sign-off of the RTL freeze layout
=================================

The layout of commit 81cf866, which has the RTL of the freeze (bf5f5dc), built
with ``make gds`` and judged by the whole sign-off run
(``signoff run signoff/cre.toml -j 6``) and by the project's own
checks (``make scan-sim reset-sim switch-sim measure``), run beside it.

Sign-off run
------------

::

  PASS  lock, design, size, placement, grid, coverage, equiv, lvs, bench,
        rtl, parasitics, corners, macros, power, ir, routing
  PASS  structure    7 of 7 items passed
          note: latches that are listed: 4
          note: constant outputs that are listed: 9
          note: unread inputs that are listed: 77
  PASS  crossings    12 of 12 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
          note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates:
          the timing views are typical only
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 166 of the die's 828 windows; --seed draws others
          note: 122065 markers lie in 15 rules that stock blocks break too, and
          are not judged
  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

  PASS  exceptions, clocks (21 of 21), constrained (26 of 26), sdc (32 of 32), goals
  ERROR record       error run: runs/signoff.csv has no row for cre: run once
                     with --record, and commit it
  SIGNOFF FAIL cre (not signed off): 27 passed; failed: record; open: mutants

The run took 2 h 21 min; the exceptions audit of shift mode was most of its
last hour.

The worst slacks in the reports of the slack check:

=======  ==========  =========  ==========
Mode     Setup, SS   Hold, SS   Hold, FF
=======  ==========  =========  ==========
full     +40.4 ps    +26.6 ps   +8.2 ps
half     +332.5 ps   +26.6 ps   +8.2 ps
shift    +62.5 ps    +26.6 ps   +8.2 ps
=======  ==========  =========  ==========

Project checks
--------------

::

  PASS scan-sim: 8 chains, 23516 flops, longest 2940, every chain seen at its
       port with the file's length and polarity, every flop in its place
  PASS reset-sim: no control output unknown in 400 eng_clk and 175 fab_clk
       cycles after resets of 44.0 ns and 3 fab_clk edges
  PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse
       0.501 ns high, 0.501 ns low, limit 0.500 ns
  PASS utilization 53.2% ... target 53% within 2.0 points
  PASS slvt 2.5% of 104810 standard cells (R 97714, L 4517, SL 2579)
  FAIL full insertion 371.2 ps over 23059 sinks (18 sram), limit 350 ps:
       latest eng_clk arrival at u_meta_store.u_meta_rel.u_ram/clk
  FAIL full skew 87.8 ps over 23059 sinks (18 sram), limit 80 ps
  FAIL half insertion 367.0 ps ...
  FAIL half skew 85.8 ps ...
  PASS idle ratio 4.6% of the workload's standard-cell power (2.555 of
       55.747 mW, clock tree included), limit 15%

The clock misses and the mutant bar stand in ``signoff/pending``. The drop
analysis fed each rail over its 20 M9 pin shapes, not over bumps, so the IR
figure is that of the block alone. The switch run's pulse widths come from
zero-delay cell models, so they show the switching logic, not cell delays.
