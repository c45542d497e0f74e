Clock tree with leaf gates
==========================

The gated RTL of commit fcf02ea has 385 leaf gates below the six root gates
and the always-on branch. The floorplan follows from the new cell area by the
same script as before: 13,841 um2 of cells counted as scan flops (15,266
before) and 23,174 um2 of macros give a die of 216.32 x 346.14 um at 53% and
1.6:1 (220.64 x 353.16 before). The bank rows need a core of about 181 um
(four pairs of 2 x 16.72 um banks and an 8 um channel, the back-edge splits
and a centre gap of at least 14 um), so the cell area and not the macros sets
the width. Placement met eng_clk with +106.9 ps in full at the slow corner
(placement parasitics, ideal clocks), so the floorplan stayed as it was.

The tree was then judged after the clock tree and again on the routed layout,
since the flow reaches GDS in about six minutes. Each trial below was routed
and measured with ``make measure`` in full at the slow corner with the 5%
derate.

Trials
------

==================================================  =========  ======  =========================
Tree                                                Insertion  Skew    Latest late / earliest
                                                                       early sink
==================================================  =========  ======  =========================
Release 1.1 (no leaf gates)                         298.3 ps   64.5    298.3 / 233.8 ps
ICGx2 leaf gates as synthesized                     315.7 ps   110.9   315.7 / 204.7 ps
Trees only on the root gates' and scan muxes'       about      n/a     root-gated sinks 450 to
outputs, leaf gates unbuffered                      490 ps             490 ps, always-on 300 ps
ICGx4 leaf gates                                    303.7 ps   109.1   303.7 / 194.6 ps
ICGx4 leaf gates, lockup latches off gate leaves    303.8 ps   72.3    303.8 / 231.5 ps
The same with the cell growth at 1.125              316.8 ps   76.8    316.8 / 240.0 ps
==================================================  =========  ======  =========================

With the synthesized ``ICGx2`` the tree builder put one buffer behind every
leaf gate (385 gates, 386 buffers), and the gated sinks came out 5 to 10 ps
later than the ungated sinks of the same unit. The tree builder's own report
gave the eng_clk registers 75.3 ps apart, against 61.7 ps for release 1.1 at
the same stage. At the placement parasitics of the tree stage the measurement
gave 397.3 ps and 155.7 ps, against 389.1 ps and 127.9 ps for release 1.1,
so that stage reads about 90 ps of insertion and 60 ps of skew above the
routed figures in both releases.

Building trees only on the outputs of the root gates and scan multiplexers
left the leaf gates to drive their slices directly, as a leaf buffer does, but
the tree builder then balanced each listed net on its own. The root-gated
branches ended 150 to 190 ps after the always-on branch, so that trial was
dropped at the tree stage.

The gate that drives a slice is the leaf, so it is sized like the root gates.
``flow/clock_trunk.tcl`` swaps every leaf gate to ``ICGx4_ASAP7_75t_SL``
before the tree, and the tree builder still puts one buffer behind it. That
narrowed the late arrivals to 28.8 ps but left the skew at 109.1 ps, because
of one sink.

The lockup latch ``scan_lockup_4_0`` was stitched to the clock net of a leaf
gate and got a leaf buffer of its own. ``flow/post_cts.tcl`` moves such a
latch to the nearest leaf below the same root, and took a leaf of the
always-on branch that feeds leaf gates, which is a gate and a buffer ahead of
the registers (194.6 ps early). The script now passes through leaf gates when
it looks for the root and takes only leaves that drive registers alone. The
latch then sits on a leaf of the always-on branch that drives registers.

The growth of the cells from the scan netlist to the routed layout is 1.125
on this layout (15,247 um2 of cells and 319 um2 of taps over 13,841 um2),
against the 1.10 of the flow settings. With 1.125 the die grows to
217.30 x 347.76 um and the utilization to 52.9%, but the skew rises to
76.8 ps, so 1.10 is kept, at 53.5% (53.0% without the taps), within the
project's tolerance of 2 points.

Result
------

The layout of commit 66c11a0 with the settings of commit c4bddba::

   PASS full insertion 303.8 ps over 23016 sinks (18 sram), limit 350 ps
   PASS full skew 72.3 ps over 23016 sinks (18 sram), limit 80 ps: ... 28.8 ps between late arrivals alone
   PASS half insertion 302.2 ps over 23016 sinks (18 sram), limit 350 ps
   PASS half skew 71.3 ps over 23016 sinks (18 sram), limit 80 ps
   PASS utilization 53.5% (15247 um2 of cells, 319 of taps, 23174 of 18 macros over a core of 72467 um2, 53.0% without taps)

The skew has 7.7 ps of margin, half of what release 1.1 had. Global routing
ends with one track over the capacity of one M6 edge, where write data of
banks 4 to 7 crosses the south-east bank row (seven nets on an edge of six
tracks), and the detailed router finishes with no violation. Release 1.1
ended global routing with none. No other tree was tried, since both
measurements pass and the remaining spread sits in the gated leaves of the
bank array and the release.
