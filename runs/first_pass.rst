First full pass
===============

The first layout of the stitched design taken to GDS, at commit f3f177d (RTL
with the registered tag port and the reset release framing bits, eight chains
with the fabric part at one end, the clock root at the centre). The whole
sign-off run started on it with ``-j 4`` while other runs loaded the machine,
and was stopped after 2 h 15 min, in its DRC windows, once the items below had
shown what to mend. Mutants, DRC, clocks, sdc, constrained, exceptions, goals
and record did not report in this run.

Sign-off items
--------------

::

  PASS  lock, size, design, grid, equiv, lvs, coverage, rtl, placement,
        corners, bench, macros, routing, gatesim (20 of 20)
  FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch":
                     scan_lockup_3_0, scan_lockup_4_0
                     fail constant_output: 9 constant outputs ... ahb_hrdata[25] ...
                     fail unread_input: 77 unread inputs ... ahb_haddr[0] ...
  FAIL  crossings    u_regs.copy_count_q[59] (fab_clk) to scan_out[3] (lnk5_clk)
  FAIL  parasitics   16 of 109326 loaded nets have no or partial parasitics:
                     scan_in[0], scan_in[1] ...
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad
                     between: req_len[4]
  FAIL  slack        fail hold/shift/FF: -0.029537 ns, scan_in[4] to
                     u_regs.dp_write_q$_SDFFE_PP0P_/SI; 2 of 72834 endpoints miss
  ERROR power, ir    the parasitics do not fit the layout (net
                     input_scan_in\[7\]12387 not found)

Setup met in every mode and corner, and hold met in full and half.

Diagnosis and fixes
-------------------

============================  ==============================================  ==========================================
Item                          Cause                                           Fix
============================  ==============================================  ==========================================
structure                     lockup latches, the AHB bits that no register   ``[[allow]]`` entries, each with its
                              field reads or drives, and the completion       reason
                              header fields that the engine ignores
crossings                     chain 3 ended on a fab_clk register, and the    the stitch puts the fabric part inside
                              functional modes time ``scan_out`` against      the chain, with a lockup at each change
                              eng_clk                                         (runs/scan_stitch.rst)
parasitics, power, ir         the scan ports' input buffers were named        plain buffer and net names in
                              ``input_scan_in[0]...``; brackets inside a      ``flow/port_buffers.tcl``
                              name do not survive the SPEF and power readers
electrical                    timing repair after the tree removed the input  every port buffer is kept
                              buffer of ``req_len[4]``                        (``flow/port_keep.tcl``)
slack, hold in shift          the layout's constraints timed the scan ports   the scan ports also carry scan_clk
                              only against eng_clk, so shift hold from        budgets in ``constraints/cre_layout.sdc``
                              ``scan_in[4]`` was never repaired
============================  ==============================================  ==========================================

Project measurements
--------------------

``make measure`` on the same layout (runs/measurements.rst). The insertion
and skew figures here count the trunk and the multiplexer twice; the
corrected reading of the next layout is 301.8 / 299.7 ps and 76.3 / 75.3 ps
(runs/clock_measure.rst):

=========================  =========  ==============  ================
Figure                     Target     First pass      Next layout
=========================  =========  ==============  ================
Insertion, full / half     <= 350 ps  403.4 / 434.7   371.2 / see table
Skew, full / half          <= 80 ps   78.8 / 81.7     87.8 / see table
Utilization                53%        55.5%           53.2%
SLVT share                 <= 35%     3.4%            2.5%
Idle power ratio           <= 15%     5.1%            see table
=========================  =========  ==============  ================

The outline was sized for 53% of the netlist's cells with scan flops, but the
tree, hold and repair buffers and the taps added 9.8%, so the floorplan now
sizes the core for that growth. The tree builder had added a buffer on the
lnk4_clk trunk, which is now kept from it, and the root gates take the
low-threshold ICG. The next layout gave the right-hand column; its skew rose
because the SRAM clock pin of the east metadata copy became the latest sink.

Clock tree trials
-----------------

On the next layout's placement, clock tree synthesis alone, placement
parasitics, full mode (``report_clock_latency``, rising edge):

=================================================  ==========  ==========
Tree                                               Latest      Skew
=================================================  ==========  ==========
project settings                                   326.8 ps    77.3 ps
always-on root buffer, trees built per gated net   397.9 ps    120.5 ps
a skew bound of 15 ps for the tree builder         326.8 ps    77.3 ps
a slew aim of 30 ps at the registers               330.4 ps    75.2 ps
=================================================  ==========  ==========

Building a tree for each gated net left the gated branches unbalanced, and the
skew and slew limits did not move the tree. The routed layout reads about
45 ps later than these estimates. The insertion delay and the skew stay open.
