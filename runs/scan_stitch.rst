Scan chains stitched after global placement
===========================================

``flow/scan_stitch.tcl`` stitches the eight scan chains on the globally placed
design, and ``make check-floorplan`` now traces them on the placed DEF. This
record covers their first run, on a copy of the placed database of the
unstitched design (``NUM_TAGS`` 192, 23,531 scan flops). The script was run
with the rest of the placement checks after it, as the flow runs them, in the
build folder ``build/scan``.

Stitching
---------

Each scan flop's clock is traced back through buffers and clock gates to its
scan clock mux. 23,054 flops are on the eng_clk tree and 477 on the fab_clk
tree. The core is cut into eight strips from west to east with equal flop
counts, one chain a strip. Within a strip the chain runs north through one
half and back south through the other, so that it starts and ends near the
scan pins on the south edge. The eng_clk and fab_clk flops of a strip each
stay in one piece, and a ``DLLx1_ASAP7_75t_R`` lockup latch on the launching
flop's clock sits where the chain changes tree. Of a few serpentines (band
heights of 1.0 to 3.0 um) the shortest estimated wire is kept. The fab_clk
flops of a strip go inside the eng_clk part, where they add the least wire,
so that a chain with fab_clk flops has two lockup latches and both ends of
every chain stay on eng_clk (see below). A chain never ends on a synchronizer stage. The tie
cells of ``scan_out`` are removed, and each chain drives its output through a
``BUFx4f`` beside its last flop, to keep the wire to the south edge off that
flop's functional net. The chain list goes to ``scan_chains.txt`` in the
results folder for the shift simulation.

===========  =====  ===============  =============  ===================
Chain        Flops  fab_clk flops    Lockups        Stitching wire, um
===========  =====  ===============  =============  ===================
0            2,941  0                0              4,180
1            2,941  0                0              4,657
2            2,942  0                0              4,263
3            2,941  87 (last)        1              4,472
4            2,941  390 (first)      1              4,716
5            2,942  0                0              4,595
6            2,941  0                0              4,337
7            2,942  0                0              4,569
===========  =====  ===============  =============  ===================

The wire is the Manhattan length from ``scan_in`` through every flop to
``scan_out``, 35.8 mm in all, about 1.5 um a flop. The stitching took 0.8 s and
the whole hook with the port buffers and placement checks 3.5 to 5.7 s. Two runs on
the same database gave the same chain list and the same DEF.

Chains 3 and 4 hold the AHB side's registers, which are placed about 250 um
north of the scan pins. Each of them therefore has one long wire, from the
last fab_clk flop to ``scan_out[3]`` and from ``scan_in[4]`` to the first.

Timing
------

Read at the slow corner with placement parasitics and ideal clocks, with the
flow's constraints (full rate, ``scan_en`` free) and then with the shift
mode's::

  mode   from                                 to                                           check      slack, ps
  full   scan_lockup_4_0                      u_tag_alloc.g_stream[13].count[7]$_DFF_P_/SI  max_delay   867.89 (MET)
  full   u_regs.copy_count_q[33]$_SDFFE_PP0P_ scan_out[3]                                  max_delay    79.61 (MET)
  shift  scan_lockup_4_0                      u_tag_alloc.g_stream[13].count[7]$_DFF_P_/SI  setup      4567.89 (MET)
  shift  scan_lockup_4_0                      u_tag_alloc.g_stream[13].count[7]$_DFF_P_/SI  hold       5080.22 (MET)
  shift  u_bank_array.br_data[1016]$_DFF_P_   scan_out[5]                                  hold        146.94 (MET)

The tightest is ``scan_out[3]`` in full mode, where 217 ps of the 420 ps
arrival is the wire to the pin. Hold along the chains depends on the clock
trees and was not read.

Checks on bad inputs
--------------------

Each scan verdict of ``flow/check_floorplan.tcl`` was run on the stitched DEF
and on DEFs edited from it, one fault each, and on the unstitched DEF. Every
verdict failed on its fault.

========================  ======  =======  ========  =======  ====
Input                     chains  balance  coverage  lockups  ends
========================  ======  =======  ========  =======  ====
stitched                  PASS    PASS     PASS      PASS     PASS
unstitched                FAIL    FAIL     FAIL      FAIL     FAIL
chain 5 cut at 1000       FAIL    FAIL     FAIL      FAIL     FAIL
outputs 1 and 2 swapped   FAIL    FAIL     PASS      FAIL     FAIL
400 flops moved 0 to 1    PASS    FAIL     PASS      PASS     PASS
one flop left out         PASS    PASS     FAIL      PASS     PASS
lockup latch removed      PASS    PASS     PASS      FAIL     PASS
lockup on the eng tree    PASS    PASS     PASS      FAIL     PASS
ends on a sync stage      PASS    PASS     PASS      PASS     FAIL
========================  ======  =======  ========  =======  ====

Balance, lockups and ends fail whenever a chain is incomplete, since they
cannot be judged then. Some lines of those runs::

  FAIL  scan-chains: 0 of 8 chains run from scan_in[i] to scan_out[i], breaks: {chain 0: 0 scan loads after scan_in[0]} ...
  FAIL  scan-balance: flops per complete chain: 2541 3341 2942 2941 2941 2942 2941 2942, target within 5% of the longest
  FAIL  scan-coverage: 23530 of 23531 scan flops on a chain, 1 on none
  FAIL  scan-lockups: ... {chain 4, u_regs.hold_stream_quota_q\[135\]$_DFFE_PP_ (fab) to u_tag_alloc.g_stream\[13\].count\[7\]$_DFF_P_ (eng) through 0 latches on no tree}
  FAIL  scan-ends: 8 complete chains, ends on a synchronizer first stage: {chain 0 on u_pause_sync.stage_q\[0\]$_DFF_P_}, ...

Equivalence and early sign-off
------------------------------

The equivalence job of ``make equiv``, with ``scan_en`` held at 0 and the
scan outputs taken off, found the stitched netlist equivalent to the RTL.

The early sign-off run (``signoff run --early``) on the stitched DEF gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed,
as on the unstitched DEF. With the chains stitched it also judges the scan
ports and whether every exception matches a path. It took 32 minutes on
three cores, against 30 on four for the unstitched DEF. A first stitched run
failed its exceptions item, naming the four crossing exceptions between
eng_clk and fab_clk as matching no path. The functional constraints had been
committed anew during that run, and its own path report showed those
exceptions covering 85 and 317 endpoints. The run was repeated on the same
DEF and passed.

The flow's own placement of the later RTL, whose placement checks now source
the stitch, gave 23,516 flops in chains of 2,939 to 2,940 with two lockup
latches, and every scan verdict of ``make check-floorplan`` passed on its
DEF.

Chain ends on the fabric side
-----------------------------

A first version put the fab_clk flops first or last. The first whole sign-off
run found chain 3 ending on ``u_regs.copy_count_q[59]``, so that ``scan_out[3]``,
which the functional modes time against eng_clk, was a crossing from fab_clk
with no entry::

  fail unlisted/full: 1 crossings with no [[crossing]] entry:
    u_regs.copy_count_q[59] (fab_clk) to scan_out[3] (lnk5_clk)

The fab_clk part now sits inside the eng_clk part. The flow's placement then
gave chains 3 and 4 with 103 and 374 fab_clk flops and two lockup latches
each, and 4,347 and 4,668 um of stitching.

Not checked
-----------

The chains were not shifted in simulation in these runs. Hold along the
chains after the clock trees, the sign-off crossing and structure checks with
the lockup latches, and the routed layout were not run. The structure check
will need the lockup latches (``scan_lockup_*``) listed as allowed latches.
