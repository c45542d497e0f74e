Leaf clock gating before the change
===================================

Release 1.2 clocks the conditionally loaded register groups through leaf
gates in place of hold multiplexers (cre Specification, section Leaf clock
gates). This record gives the figures of release 1.1 that the change starts
from, counts the hold multiplexers before and after, and derives the idle ratio
and the SLVT share to expect from the release 1.1 layout and activity. The
release 1.1 build is the one that ``make release`` made from a clean checkout
of commit c1163bb: its synthesized netlist, its routed layout (``6_final``
with its SPEF) and the activity of its ``make measure``. The gated RTL is that
of commit fcf02ea, synthesized here with ``make synth``.

Release 1.1
-----------

======================================  =======================  ================================
Figure                                  Release 1.1              Run
======================================  =======================  ================================
Synthesized cells, registers            90,112, 23,526           synthesis in the release
Synthesized area, macros included       36,254 um2               synthesis in the release
Hold multiplexers (one back)            14,611 (2,329)           ``flow/count_hold_mux.py``
of them in the groups that 1.2 gates    9,939 (582)              the same
Routed cells, SLVT                      103,692, 2,768 (2.7%)    ``make measure`` in the release
Workload standard-cell power            56.270 mW                ``make measure`` in the release
Idle standard-cell power, ratio         2.662 mW, 4.7%           ``make measure`` in the release
======================================  =======================  ================================

Hold multiplexers
-----------------

``flow/count_hold_mux.py --groups`` (``make count-hold-mux``) counts a
register as having a hold multiplexer when the cell that drives its D pin
takes the register's own output, directly or through one inverter or buffer.
It counts apart, as one back, the registers whose own output reaches D one cell
further back, which are mostly counters and arithmetic. It ran on the release
1.1 netlist and on the netlist of ``make synth`` at commit c3cabc4 (the RTL of
fcf02ea), which has 77,321 cells, 23,483 of them registers, and 34,833 um2.

==================  ==========  =========  ========  ==========  =========  ========
Unit                Registers,  Hold mux,  One back  Registers,  Hold mux,  One back
                    1.1         1.1        1.1       1.2         1.2        1.2
==================  ==========  =========  ========  ==========  =========  ========
``u_bank_array``    6,647       4,375      120       6,604       96         101
``u_ingress``       4,061       822        18        4,061       22         150
``u_meta_store``    265         232        6         265         7          5
``u_regs``          813         721        85        813         204        46
``u_release``       4,462       3,603      50        4,462       55         9
``u_scoreboard``    2,910       1,367      1,394     2,910       2,424      308
``u_stream_lists``  3,951       3,294      499       3,951       2,749      58
``u_tag_alloc``     396         197        157       396         128        187
clocking, top       21          0          0         21          0          0
All                 23,526      14,611     2,329     23,483      5,685      864
==================  ==========  =========  ========  ==========  =========  ========

The 43 registers fewer are entry 3 of the bank array's end queue. The gated
groups account for 9,939 of the hold multiplexers before and none after, apart
from the event counters, whose increment and clear logic takes their own
output and so still counts. The other groups have 4,672 hold multiplexers and
1,747 one back before, and 5,666 and 819 after. Their sum hardly moves, but
synthesis maps the scoreboard's per-tag state and the stream lists' slot bits
differently, so registers move between the two columns (``remaining_q`` from
612 and 1,116 to 1,501 and 227).

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Gated group of release 1.2 (registers of release 1.1)
     - Registers
     - Hold mux, 1.1
     - One back, 1.1
     - Hold mux, 1.2
   * - bank write buffer entry 0 (``buf_tag0``, ``buf_data0``)
     - 2,176
     - 2,137
     - 39
     - 0
   * - bank write buffer entry 1 (``buf_tag1``, ``buf_data1``)
     - 2,176
     - 2,136
     - 40
     - 0
   * - ingress input registers (``data0``, ``cpl_q_*``)
     - 552
     - 552
     - 0
     - 0
   * - ingress held granule (``held``)
     - 96
     - 96
     - 0
     - 0
   * - metadata queue entries (``entry_tag``, ``entry_word``)
     - 224
     - 224
     - 0
     - 0
   * - timeout tick (``timeout_q``)
     - 16
     - 0
     - 16
     - 0
   * - held data (``hold_*``)
     - 190
     - 190
     - 0
     - 0
   * - configuration in force (``cfg_*``)
     - 186
     - 128
     - 58
     - 0
   * - event counters (``count_q``)
     - 64
     - 62
     - 2
     - 19 (45 one back)
   * - counter copies (``copy_count_q``)
     - 64
     - 64
     - 0
     - 0
   * - snapshot (``snap_*``)
     - 82
     - 73
     - 9
     - 0
   * - status copies (``copy_outstanding_q``, ``copy_retired_q``)
     - 18
     - 18
     - 0
     - 0
   * - plans (``plan_last``, ``plan_rotate``, ``plan_mask``)
     - 336
     - 288
     - 42
     - 0
   * - last grant (``last_grant``)
     - 15
     - 15
     - 0
     - 0
   * - bank read stage (``br_addr``, ``read_*``, ``free_*``)
     - 50
     - 50
     - 0
     - 0
   * - skid entries (``skid``)
     - 2,665
     - 2,664
     - 1
     - 0
   * - output register (``rel_data``, ``rel_tag``, ``rel_stream``, ``rel_last``)
     - 530
     - 530
     - 0
     - 0
   * - open completion's context (``ctx_tag`` to ``ctx_end_granule``)
     - 28
     - 28
     - 0
     - 0
   * - request (``alloc_*``)
     - 29
     - 28
     - 1
     - 0
   * - head of each stream (``head_tag``, ``head_start``, ``head_lenm1``, ``head_endg``)
     - 448
     - 223
     - 135
     - 0
   * - second's metadata (``sec_start``, ``sec_lenm1``, ``sec_lastk``, ``sec_endg``)
     - 352
     - 348
     - 4
     - 0
   * - third's metadata (``third_start``, ``third_lenm1``, ``third_endg``)
     - 320
     - 85
     - 235
     - 0
   * - All gated groups
     - 10,617
     - 9,939
     - 582
     - 19 (45 one back)

Both netlists lack ``last_grant[15]`` and the top bit of the context's end
granule, so the gated registers are 10,617 of the RTL's 10,619. Where a
group has fewer hold multiplexers than registers, the hold sits one cell
further back (the head and third metadata) or in logic that the count does
not recognize.

Activity
--------

``make measure-activity MEASURE_BUILD=build/measure`` ran on the gated RTL
once the activity runs had a model of the leaf gate cell (commit 02e634a). A
simulation with the earlier models stops at elaboration on the missing
module. Both runs pass, and their logs equal those of release 1.1 line for
line (workload
throughput 99.8%, window 1,422 to 4,422 ns, idle window 1,118 to 3,118 ns,
timeout after idle 199 cycles). Of the 622,607 nets that the release 1.1 and
release 1.2 SAIF files share, every one has the same T0, T1, TX and TC in both
runs, except 9 loop indices of the end queue, whose depth changed. The enable
of each gated group therefore has the share of cycles in which release 1.1
loaded the same registers, and the derivation below takes its enable shares
from the release 1.2 files.

``bash tb/run_1us_256.sh`` (commit c3cabc4) passes at 256 tags with 100.0%
throughput at 1 us of read latency, 1,403 reads released, in 8 min 20 s.

Derivation
----------

A script in the build folder, not kept in the project, read the release 1.1
layout as ``flow/measure_power.tcl`` does (6_final DEF and SPEF, full mode,
slow corner) and applied the release 1.1 activity in the same way. It gave
56.270 and 2.662 mW, the figures of the release. It then summed, for each run,
the instance power of the 10,617 flops of the gated groups, of their 9,940
hold multiplexers (the 9,939 of the count, 9,937 of which keep their names in
the layout, and 3 found in the layout under new names), and of the 331 clock
leaf buffers that drive them, each buffer counted for the share of its
registers that are gated (158 drive gated flops only). It repeated the flops
with their clock pins stopped, which leaves their data and leakage power, and
so gives the power that their clock causes.

The kit's ``ICGx2_ASAP7_75t_SL`` is not in the release 1.1 layout. A probe
netlist of one gate driving 32 flops and 4 fF of wire, at the slow corner
and 1 GHz, gives 0.56 uW of internal power with the gate closed, 1.34 uW open
and 0.21 uW of leakage.

=================================================  =============  ==========
Item                                               Workload (mW)  Idle (mW)
=================================================  =============  ==========
Standard cells, release 1.1                        56.270         2.662
Flops of the gated groups                          10.798         1.011
of which caused by their clock                     9.834          0.956
Flop clock power with the enable low, removed      7.581          0.939
Hold multiplexers, removed                         0.607          0.031
Clock leaves of the gated flops, their share       4.413          0.603
Leaf gates and gated leaf nets in their place      0.853          0.106
Expected standard cells, release 1.2               44.52          1.19
Expected idle ratio                                               2.7%
=================================================  =============  ==========

The idle ratio falls from 4.7% to about 2.7%, although the workload power
falls by about 21%. In idle the engine side's configuration, counters and
snapshot and the ingress input registers, 884 of the 903 always-on sinks, stop
their clocks, which removes 0.94 mW of flop clock power and most of the
always-on leaf buffers. With the groups of ``cre_regs`` left ungated the
estimate still falls, to 4.0% (1.81 of 45.14 mW), because the ingress input
registers alone save about 0.78 mW of the idle figure. The rise that the
review of the plan expected does not appear in this estimate.

========================================  ========  ============
Cells                                     All       SLVT
========================================  ========  ============
Routed, release 1.1                       103,692   2,768 (2.7%)
Hold multiplexers removed                 -9,940    -26
Leaf buffers that drive only gated flops  -158      -158
Leaf gates                                +385      +385
Expected, release 1.2                     93,979    2,969 (3.2%)
========================================  ========  ============

Counting the whole synthesized reduction (12,791 cells, the gates included) in
place of the multiplexers alone gives 90,743 cells and 3.3%. Every clock tree
buffer of release 1.1 is SLVT, and so is the leaf gate, so the gates add more
to the share than removing the multiplexers does. Synthesis alone goes from
3,426 to 3,748 SLVT cells.

The derivation rests on these assumptions, and every expected figure is an
estimate.

* A gated flop draws its clock power only in the cycles in which its enable
  is 1, and keeps its data and leakage power.
* Every hold multiplexer goes with all its power. The logic in front of it
  stays, so the one-back cells and the other cells that synthesis drops are
  not credited.
* The leaf buffers' share is replaced by the gates. A gated leaf net switches
  in the cycles with the enable high. The gates take the probe's power at
  their enable share, at 0.4 of it on ``clk_fab`` and none behind a closed
  root gate in idle.
* The tree above the leaves, the repair buffers and the placement are those
  of release 1.1. A tree that drives 385 gate pins in place of 10,617 flops
  would lower both power figures.
* The activity is the RTL's without glitches, at the slow corner only, as in
  ``make measure``.

Leaf gate delay and slew
------------------------

The same probe timed the gate. At the slow corner with the 5% derate and an
input slew of 20 to 50 ps, ``ICGx2_ASAP7_75t_SL`` driving 32 flops and
2 to 6 fF reaches the flops in 52 to 63 ps with an output slew of 85 to 105
ps. ``BUFx12f_ASAP7_75t_SL``, the usual leaf buffer of release 1.1, takes 23
to 28 ps at the same load, so the gate is 28 to 35 ps slower, against 17 ps in
the plan's estimate of 327 ps. Against the budget that gives 338 to 345 ps
of the 350 ps. On the release 1.1 tree, whose latest sink arrives at 298.3 ps,
it gives 326 to 333 ps, and the tree builder must delay the ungated sinks by
as much to keep the skew, which had 15.5 ps of margin. At the typical corner
the gate's output slew at a full slice is 60 to 73 ps, above the 60 ps at the
clock pins that the sign-off run checks (46.4 ps in release 1.1). Unless the tree builder adds
a buffer below the gates, or a stronger gate of the kit (``ICGx3`` to
``ICGx5``) takes the place of ``ICGx2``, full slices are likely to miss that
check.

Not checked
-----------

* No layout of the gated RTL was built here, so no expected figure above is
  measured. ``make measure`` on the routed layout of release 1.2 judges them
  (runs/release_1_2.rst).
* The structural count on the routed release 1.1 netlist finds 9,463
  multiplexers, 9,460 of them among the 9,939 of the count. Repair buffers sit
  between 477 of the others and their register's output, and 2 are gone from
  the layout. The script took the 477 by their names in the synthesized
  netlist.
* ``flow/count_hold_mux.py`` failed on an empty or missing netlist, but a
  netlist cut at 5 MB passed with exit 0 and gave 19 hold multiplexers,
  because it compared the instances that it parsed with those that it found
  declared in the same cut text. It now also fails on a module that is not
  closed, and that cut netlist fails (commit 42fbcb9).
* The synthesis of the gated RTL estimates that the 1,000 ps clock is missed
  by 32 ps on a path from ``ahb_hresetn`` to the status copies
  (``u_copy_status_q``), whose reset term drives both the enable and the data
  select. The release 1.1 estimate met it by 1 ps. Placed timing was not run
  here. The placed layout met eng_clk by 106.9 ps and fab_clk by 269.8 ps in
  full (runs/leaf_gate_tree.rst).
