make signoff from a clean checkout
==================================

``make signoff`` ran as one command in a new clone of commit 0b535b7, with an
empty build folder, on a machine with nothing built. It synthesized the RTL,
took the layout to GDS (about eight minutes), ran the whole sign-off run
(``signoff run signoff/cre.toml -j 4 --record``) and then the project's own
checks. The command took 1 h 37 min in all, and its largest process held
13 GB. The layout is byte for byte the one of the RTL freeze (commit 81cf866):
its DEF and netlist have the same hashes as a second build at commit 3b78001.

Sign-off run
------------

::

  PASS  electrical 19/19, slack 54/54, corners 14/14, power 5/5, bench 16/16,
        macros 11/11, routing 5/5, ir 2/2, gatesim 20/20, clocks 21/21,
        exceptions 3/3, constrained 26/26, sdc 32/32, drc 3/3, goals 1/1,
        and design, size, equiv, rtl, structure, crossings, placement, grid,
        lvs, coverage, parasitics
  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  record       fail pending/run: nothing fails under the pending row
                     cre:record:run: remove the row
          note: 38 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL cre (not signed off): 26 passed; failed: record; open: mutants;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked copy beside
it. The figures of the run are in ``runs/signoff.csv``: setup slack +40.4 ps
and hold slack +8.2 ps, 90,094 synthesized cells, 16,632 um2 of routed cells
in a core of 75,462 um2. The record row of the pending list was removed with
the file, and the next whole run compares its figures with it.

The five mutant survivors, as the run names them:

- ``rtl/cre_bank_array.v:177``: ``out_sel[3]`` stuck at 0 in the end queue's
  retire term
- ``rtl/cre_release.v:61``: a head pointer's next value on the wrong arm
  for stream 10
- ``rtl/cre_bank_ram.v:10``: bank 14's chip enable stuck at 1
- ``rtl/cre_meta_store.v:108``: ``pending[0]`` stuck at 0
- ``rtl/cre.v:120``: ``wake_scoreboard`` stuck at 1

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
  PASS slvt 2.5% of 104810 standard cells, limit 35%
  PASS idle ratio 4.6% of the workload's standard-cell power (2.555 of
       55.747 mW, clock tree included), limit 15%
  FAIL full insertion 371.2 ps ... limit 350 ps
  FAIL full skew 87.8 ps ... limit 80 ps

The clock script of that commit counted the trunk and the multiplexer twice
(runs/clock_measure.rst). The corrected script, run on the same layout, gives
301.8 and 299.7 ps of insertion and 76.3 and 75.3 ps of skew in full and half,
all within their limits.

Sign-off run at commit 06241ff
------------------------------

With the pending list empty and the errors run extended (runs/mutants_queue.rst),
``signoff run signoff/cre.toml -j 8 --record`` ran at commit 06241ff on the
same build (55 min, largest process 18 GB)::

  PASS  size, placement, design, structure, grid, coverage, bench 16/16,
        crossings 12/12, equiv, macros, lvs, rtl, parasitics, electrical 19/19,
        slack 54/54, corners 14/14, power 5/5, ir 2/2, gatesim 20/20,
        routing 5/5, mutants 2/2, drc 3/3, exceptions 3/3, constrained 26/26,
        clocks 21/21, sdc 32/32, goals 1/1
  N/A   record       39 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record

The record file gained the errors run's new figure and is committed. The
project's own checks of this section's first run, with the clock script
corrected, hold for the same layout.
