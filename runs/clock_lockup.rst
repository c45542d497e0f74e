Lockup latch alone on a leaf
============================

The eng_clk skew of the layout of commit 0b535b7 was 76.3 ps in full and
75.3 ps in half, against the specification's limit of 80 ps, which left 3.7 ps
for any later metal-only change. The aim was a skew about 10 ps or more below
the limit in both modes, with insertion within 350 ps and no loss of setup or
hold.

Cause
-----

The late and early arrival of every eng_clk sink (23,059, the 18 SRAM clock
pins among them) were read on that layout in full, grouped by root gate, with
a short timer script that was not kept. All sinks but one lay between 239.2 ps (early) and
301.8 ps (late). The one outside was the lockup latch ``scan_lockup_3_0`` at
225.4 ps early, 263.1 ps late. Its clock path::

   246.3  27.0  clkbuf_leaf_26__025630_/A   BUFx12f_ASAP7_75t_SL  fo=9
   263.1   7.7  clkbuf_leaf_26__025630_/Y   BUFx12f_ASAP7_75t_SL
   263.1   7.7  scan_lockup_3_0/CLK          DLLx1_ASAP7_75t_R     fo=1

The tree builder had given the latch a leaf buffer of its own, a BUFx12f
driving one pin, whose stage takes 17 ps where the loaded leaves beside it
take about 34 ps. The latest sink was the east metadata SRAM's clock pin at
301.8 ps, three levels below ``u_gate_meta``; the other SRAM pins and the
leaves below the bank, release and stream-list gates ended within 2 ps of it.
Without the latch the skew would have been 301.8 - 239.2 = 62.6 ps.

Fix
---

After the tree is built, ``flow/post_cts.tcl`` moves each lockup latch that
is the only load of a leaf buffer to the nearest other leaf below the same
root gate or scan multiplexer, and removes the lone buffer, before timing
repair. On the final flow it moved all four latches, two on each tree::

   clock tree: scan_lockup_3_0 moved from clkbuf_leaf_28__025630_ to clkbuf_leaf_29__025630_ below u_scan_mux_eng.u_mux
   clock tree: scan_lockup_4_0 moved from clkbuf_leaf_24__025633_ to clkbuf_leaf_21__025633_ below u_gate_lst.u_icg

A first version looked only at the lone leaf's siblings and stopped on a
placement where the latch's leaf had none (``FLW-0932``); it now takes any
leaf below the same root.

Figures
-------

``make measure-clock-full`` and ``make measure-clock-half`` on each layout:

=====================================  =============  =============  =============
Figure (limit)                         0b535b7        latch moved    commit 1c2439d
=====================================  =============  =============  =============
Insertion, full (350 ps)               301.8 ps       303.9 ps       296.5 ps
Insertion, half (350 ps)               299.7 ps       302.2 ps       294.7 ps
Skew, full (80 ps)                     76.3 ps        64.0 ps        63.6 ps
Skew, half (80 ps)                     75.3 ps        63.1 ps        62.6 ps
Late arrivals alone, full              38.6 ps        23.6 ps        23.0 ps
=====================================  =============  =============  =============

"Latch moved" is the flow of commit 5371c02 with only this change. Commit
1c2439d adds the placement and grid change of runs/route_overflow.rst, which
moved the latest sink to a read data register of the bank array. The skew has
16.4 ps of margin in full and 17.4 ps in half. The rest of the skew, about
40 ps, is the 5% derate, early against late, on the path from the link clock
pin that every sink shares; the measurement takes no credit for the common
path, as the specification asks.
