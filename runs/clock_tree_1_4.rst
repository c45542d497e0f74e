Engine clock tree of release 1.4
================================

Release 1.3 met the 80 ps skew limit only through the balance after detailed
routing: the tree builder's own tree had 87.1 ps of skew in full, 87 early
leaves were then delayed by a buffer each, and the hold repair after it added
316 hold buffers. This record reads that tree region by region, finds what
sets its two ends and what the skew holds beyond the spread of late arrivals,
and gives the four tree designs that were built to balance it by arrival time
where it is built. None of them reached the 72 ps aim. The tree builder's own
tree stands, now with a check of its spread at the clock tree stage, and on the
layout of release 1.4 it meets the 80 ps limit with no buffer from the balance
after routing and no hold buffer.

The tree of release 1.3
-----------------------

The layout of release 1.3 was rebuilt from commit f7ebe10 (``make route``) and
read before the balance (``5_2_route_unbalanced.odb``, written as DEF with its
extracted SPEF) by ``make measure-tree`` and ``make measure-clock`` with
``STAGE=5_2_route_unbalanced``. The figures are the slow corner's with the 5%
derate, the same arrivals that ``make measure-clock`` judges::

   FAIL full skew 87.1 ps over 23016 sinks (18 sram), limit 80 ps: latest late arrival less earliest early arrival, 40.7 ps between late arrivals alone
   FAIL half skew 86.0 ps over 23016 sinks (18 sram), limit 80 ps: latest late arrival less earliest early arrival, 40.7 ps between late arrivals alone

A region groups the sinks of one root gate, or of the always-on branch, by
place: the bank rows and their pairs (0 to 3 from the west), the two metadata
copies, and the west and east halves of the core for the other branches.
Stages count the cells from the scan multiplexer to the sink, the root gate
and a leaf gate included. Late arrivals are in full, in ps; the last two
columns are the median late arrival of the registers behind no leaf gate and
behind one.

======  =========  =====  ======  ========  ========  ========  ========  ========
Branch  Region     Sinks  Stages  Earliest  Earliest  Latest    Median    Median
                                  early     late      late      ungated   gated
======  =========  =====  ======  ========  ========  ========  ========  ========
aon     west         836  5-7     242.1     286.6     307.9     303.0     302.9
aon     east          68  7       247.4     295.1     301.7     n/a       300.8
bank    south 0      975  5-6     237.1     284.3     313.4     292.9     306.6
bank    south 1      617  5-6     234.8     281.1     311.9     295.2     308.4
bank    south 2     1234  5-6     239.8     285.3     310.1     296.1     305.4
bank    south 3      914  5-6     239.0     284.4     310.7     295.9     306.4
bank    north 0      975  5-6     241.2     288.7     313.5     295.3     306.2
bank    north 1      528  5-6     239.8     285.7     312.1     298.1     307.5
bank    north 2      524  5-6     244.2     291.0     312.8     299.5     308.4
bank    north 3      853  5-6     243.1     289.7     312.6     296.9     309.3
ing     west        3421  6-7     245.1     292.0     314.6     298.7     307.8
ing     east          85  6       244.3     289.1     300.7     297.2     n/a
lst     west        1554  6-7     246.8     295.0     317.6     299.3     306.3
lst     east        2793  6-7     246.4     293.9     316.9     299.5     304.7
meta    west copy    169  7-8     242.9     289.1     315.6     310.8     293.4
meta    east copy     98  7-9     246.7     290.1     321.9     321.6     316.3
rel     west          46  7       255.3     301.8     306.0     303.4     303.7
rel     east        4416  6-7     240.9     287.4     318.1     306.9     304.7
sb      west        2894  5-6     245.8     292.7     305.5     300.0     304.8
sb      east          16  5       246.4     293.5     297.1     294.1     n/a
======  =========  =====  ======  ========  ========  ========  ========  ========

The early end is the bank branch. Its root gate hangs straight on the scan
multiplexer, while the tree builder put a ``BUFx4`` ahead of the ingress,
stream-list, metadata and scoreboard gates and of the always-on sinks, and in
every bank region the read data registers (``br_data``), behind a plain leaf
buffer, take the edge 9 to 13 ps before the write buffers, which sit behind a
leaf gate and its buffer. The earliest sink, ``u_bank_array.br_data[346]`` in
the south row, takes the edge at 234.8 ps early (281.1 ps late) through the
root gate and four buffers::

   u_scan_mux_eng.u_mux/B1 (AO22x2_ASAP7_75t_SL)      68.8
   u_gate_bank.u_icg/CLK (ICGx4_ASAP7_75t_SL)        105.1
   clkbuf_0__025674_/A (BUFx16f_ASAP7_75t_SL)        133.3
   clkbuf_2_0__f__025674_/A (BUFx12f_ASAP7_75t_SL)   173.3
   clkbuf_leaf_1__025674_/A (BUFx16f_ASAP7_75t_SL)   210.9
   clkbuf_leaf_23__025674_/A (BUFx12f_ASAP7_75t_SL)  249.6
   u_bank_array.br_data[346]$_DFF_P_/CLK             281.1

The late end is the metadata branch. Its root gate takes the edge behind two
buffers at the root (158.2 ps, 53 ps after the bank gate), and the east copy's
forwarding words hang at the end of six small buffers that the tree builder
strung across the band. ``u_meta_store.g_copy[1].fwd_word[3]`` takes the edge
at 321.9 ps::

   clkbuf_1_1__f__025673_/A (BUFx4_ASAP7_75t_SL)     105.2
   clkbuf_leaf_2__025673_/A (BUFx8_ASAP7_75t_SL)     135.8
   u_gate_meta.u_icg/CLK (ICGx4_ASAP7_75t_SL)        158.2
   clkbuf_0__025894_/A (BUFx12f_ASAP7_75t_SL)        178.4
   clkbuf_2_0_0__025894_/A (BUFx4_ASAP7_75t_SL)      207.9
   clkbuf_3_6_0__025894_/A (BUFx12f_ASAP7_75t_SL)    238.4
   clkbuf_4_7_0__025894_/A (BUFx4_ASAP7_75t_SL)      257.3
   clkbuf_5_1__f__025894_/A (BUFx4_ASAP7_75t_SL)     280.4
   clkbuf_leaf_14__025894_/A (BUFx12f_ASAP7_75t_SL)  305.5
   u_meta_store.g_copy[1].fwd_word[3]$_DFF_P_/CLK    321.9

The table also shows where the rest of the spread lies. The late arrivals of
every region of more than 100 sinks span 13 to 32 ps, and the regions' latest
arrivals lie within 21 ps of one another apart from the east metadata copy, so
most of the 40.7 ps lies inside the regions, between leaves, and not between
regions or branches. The
always-on branch, which has no root gate, is not early: the tree builder
balances the branches by arrival and its sinks lie inside the others' spread.

What the skew holds beyond the spread
-------------------------------------

The skew is the latest late arrival less the earliest early arrival, so it is
the spread of late arrivals plus the gap between the late and early arrival of
the sink that is earliest. On release 1.3 that gap was 43.4 to 53.0 ps over
all sinks. The 5% derate on each side accounts for a tenth of each path, about
26 ps on the earliest sink. The rest is the Liberty files' input capacitance
ranges. The kit's pins carry ``rise_capacitance_range`` and
``fall_capacitance_range`` (for the ``A`` pin of ``BUFx16f_ASAP7_75t_SL``,
1.745 to 2.338 fF), and the timer takes the low end for the early arrival and
the high end for the late one. Every stage then drives about a quarter less pin
load in the early arrival, its edge is sharper and its delay shorter, and the
difference grows along the path. With the derate set to 1.0 on both sides the
earliest sink still takes the edge 20.5 ps earlier in the early arrival (late
267.7 ps, early 247.2 ps, against 281.1 and 234.8 ps derated). The slew at the
bank root gate's clock pin is 48.3 ps late and 35.2 ps early, and the clock pin
itself loads 2.7 fF late and 2.1 fF early. Like the derate, this part grows
with the earliest sink's own delay and does not depend on the latest sink.

On the four layouts of this release the routed skew came out 45 to 51 ps above
the spread of late arrivals that the clock tree stage reads on the placement's
wires (36.3 ps and 87.1 ps on release 1.3's tree, 27.7 and 76.3 ps on release
1.4's, 39.5 and 85.1 ps and 32.8 and 77.6 ps on two trials below). The 80 ps
limit thus allows about 30 ps of spread at the clock tree stage, and the
72 ps aim about 22 ps.

Worst output setup of releases 1.2 and 1.3
------------------------------------------

The README of release 1.2 gives +226.0 ps as the worst output setup of all
modes and that of release 1.3 +176.8 ps. Both layouts were rebuilt from their
commits (c4bddba and f7ebe10) and the sign-off command's ``slack`` check run
on each (``signoff run --only slack``), which gave the same figures. Both are
in full at the slow corner::

   release 1.2: output_setup/full/SS 0.22602 ns (at least 0), u_meta_store.meta_full$_DFF_P_/QN to req_ready
   release 1.3: output_setup/full/SS 0.17683 ns (at least 0), u_bank_array.br_data[193]$_DFF_P_/QN to scan_out[0]

The worst port changed. In release 1.2 chain 0 of the scan chains ended on an
ingress input register (``u_ingress.u_beat_q.g_slice[1].q_reg[12]``), whose
path to ``scan_out[0]`` had far more slack than ``req_ready``. Release 1.3
placed the read data of the west end pairs over their own banks, and the
chains are stitched by location after a first placement, so chain 0 now ends
on a bank read data register in the south row, ``u_bank_array.br_data[193]``.
Timed in full at the slow corner on the two layouts (the project's own timer
session, with the constraints of the mode), that register's path reaches the
pin 102.7 ps later than the ingress register's of release 1.2 (594.3 against
491.6 ps):

* its clock arrives 31.0 ps later (314.7 against 283.7 ps), of which 37.7 ps
  is the buffer that the clock balance after routing put ahead of its leaf;
* its ``QN`` drives the release's read data as well as the scan-out buffer,
  9.2 fF against 1.7 fF, so it switches 60.1 ps later;
* the scan-out buffer and the wire to the south pin take 11.4 ps less.

So the fall comes from the new end of chain 0, a heavily loaded functional
register, and from the balance buffer on its leaf. On release 1.4 the worst
output setup is +186.9 ps, from the tag allocator's offer register to
``req_ready``, and chain 0 still ends on a bank read data register, now with
no balance buffer on its leaf.

Trees built to balance by arrival
---------------------------------

Each design was built at the clock tree stage from the placement of the
release (``make grt`` from a copy of the placed build folder), judged at global
routing by its overflow, its tightest area and the tree read there
(``flow/measure_tree.tcl`` in a session at the slow corner with global routing
parasitics), and the last one also after routing. The scripts are in the
history: commit 9bab897 holds the first three designs, with the settings in
the table, and commit 1d53439 the fourth.

1. The script's own top level. An always-on stage (``BUFx24``) beside the root
   gates; a ``BUFx24`` for each region of each branch (bank pairs and rows,
   metadata copies, quarters of the core), registers and leaf gates apart,
   placed at the region's sinks; a ``BUFx24`` for each quarter of a branch
   whose regions lie more than 60 to 90 um from the root, halfway out; a
   buffer of the script's own behind each leaf gate; and the tree builder
   on each region's net alone (``-clk_nets``). Low-threshold muxes, a root
   buffer behind the scan multiplexer and ``ICGx8DC`` root gates were added
   in turn. The best version reached 374.7 ps of insertion and 195.1 ps of
   skew. The far bank regions lie 160 to 210 um from the root, and covering
   that with a star of strong buffers took two long-wire stages of 50 to
   60 ps each, on top of the tree builder's own levels below each driver.
   A balance that padded or resized the region drivers up to the latest
   region only raised the insertion (440.5 ps, 137.0 ps of skew, 146 pads).
2. The tree builder's whole tree, with a root buffer behind the scan
   multiplexer, the always-on stage and the 41 region drivers of design 1,
   which the builder then treated as sinks and built a second tree above:
   358.4 ps, 106.2 ps of skew.
3. The tree builder's whole tree with the always-on stage and one driver for
   each metadata copy, and no root buffer (``CRE_CLUSTER_BRANCHES=meta
   CRE_ROOT_BUFFER=0``): 339.8 ps and 91.5 ps of skew, against 339.5 and
   90.1 ps for release 1.3's tree read the same way. The east copy no longer
   ended last, but the bank branch did. With a root buffer as well it reached
   358.2 ps and 111.3 ps, and with drivers for the bank row halves too
   362.1 ps and 116.9 ps.
4. The tree builder's own tree with a balance by arrival leaf by leaf at the
   clock tree stage. The wires were taken from a global routing run inside the
   stage, after a first version on the placement's wires misjudged single
   leaves by up to 18 ps. Leaves more than 14 ps before the latest took a
   smaller leaf buffer, or a ``BUFx4`` pad ahead of them, and a change that
   took its leaf past the latest arrival was taken back. It kept 330 pads and
   234 smaller buffers and read 26.9 ps of spread at the stage, but every
   global routing pass moved single leaves by a few ps, and the routed tree
   came out at 337.7 ps of insertion and 77.6 ps of skew, later and no better
   balanced than the tree builder's own tree on the same placement (328.4 ps,
   75.0 ps, in the balance step's own reading).

======  ========================================  ========  =========  ===========  ===========
Design  Built                                     Overflow  Tightest   Insertion,   Skew, full
                                                                       full         
======  ========================================  ========  =========  ===========  ===========
1.3     the tree builder's own tree (release      0         97%        339.5        90.1
        1.3, read at global routing)
1       script's top level, best version          n/a       n/a        374.7        195.1
1       the same with a balance of the regions    1         n/a        440.5        137.0
2       whole tree with 41 region drivers         1         n/a        358.4        106.2
3       whole tree, always-on stage, metadata     0         98%        339.8        91.5
        copy drivers
3       the same with a root buffer               0         98%        358.2        111.3
3       the same with bank row drivers            0         99%        362.1        116.9
4       leaf balance at the clock tree stage      0         99%        353.9        78.0
1.4     the tree builder's own tree on release    1         101%       350.2        82.9
        1.4's placement
1.4     the same, M3 at a fifth in hand in        0         100%       350.5        83.4
        global routing (kept)
======  ========================================  ========  =========  ===========  ===========

Figures are at global routing, in ps, slow corner. The overflow and tightest
area of the first versions of design 1 were not kept, since their build
folder was reused. The last two rows are the kept tree before and after the
change of global routing's M3 adjustment (run record Static drop on VDD in
release 1.4); the tree itself is the same in both.

Besides the four designs, the tree builder with smaller leaf clusters
(``-sink_clustering_size 20``), on the placement of release 1.4, gave 85.1 ps
of routed skew in the balance step's reading, where its default gave 75.0 ps.

What limits the tree
--------------------

* The farthest sinks, the bank rows' write buffers and the stream lists, lie
  160 to 210 um from the clock root at the core centre. Reaching them takes
  the tree builder six to eight stages and about 330 ps, and no design reached
  them faster. A top level of the script's own added long-wire stages of 50 to
  60 ps.
* The spread lies between leaves inside every region. Balancing regions or
  branches against one another cannot remove it, and balancing leaves one by
  one works in steps of a pad buffer (12 to 20 ps) against estimates that move
  by about 3 ps from one global routing pass to the next.
* The gap between a sink's late and early arrival, 45 to 51 ps at this
  insertion, is the derate and the Liberty capacitance ranges, and a shorter
  tree shrinks it by about 1 ps per 10 ps.

The tree of release 1.4
-----------------------

The tree builder's own tree is kept, as in release 1.3. The clock tree stage
now reads the spread of late arrivals over every eng_clk sink on the
placement's wires and fails above 30 ps (``flow/post_cts.tcl``); the check
only reads, and the database it writes is the same as without it (the same
checksum in the flow's log). On release 1.4's layout it reads::

   clock tree: late arrivals from 327.4 to 355.0 ps, 27.7 ps apart, allowance 30.0 ps

Run with an allowance of 24 ps on the tree of design 3, an earlier version of
the check failed the stage as it must::

   clock balance: 0 pad buffers, 0 drivers resized, late arrivals from 310.1 to 349.1 ps, 39.0 ps apart, allowance 24.0 ps
   [ERROR FLW-0953] late arrivals of the engine clock spread over 39.0 ps, more than the allowance of 24.0 ps

On release 1.3's tree the check would read 36.3 ps and fail, as that tree
failed the 80 ps limit after routing without the balance.

The balance after routing stays as a guard. On release 1.4 it found two leaves
to delay, took both buffers out again because each made its leaf the latest,
and kept none; the hold repair after it found one end under the margin and
resized one cell, with no hold buffer::

   clock balance: routed, latest late arrival 328.3 ps, earliest early arrival 253.2 ps, skew 75.1 ps
   clock balance: round 1, 0 buffers kept, 2 taken out, latest late arrival 328.3 ps, earliest early arrival 253.2 ps, skew 75.1 ps

The tree of release 1.4, read as above on the final layout (``make
measure-tree``), in full:

======  =========  =====  ======  ========  ========  ========  ========  ========
Branch  Region     Sinks  Stages  Earliest  Earliest  Latest    Median    Median
                                  early     late      late      ungated   gated
======  =========  =====  ======  ========  ========  ========  ========  ========
aon     west         841  8-9     258.3     304.2     324.4     311.5     313.2
aon     east          62  8-9     264.1     309.9     319.5     n/a       315.4
bank    south 0      977  7-8     261.4     306.9     327.0     315.3     317.3
bank    south 1      615  7       266.2     313.5     328.7     318.0     320.3
bank    south 2     1228  7       265.3     310.0     326.6     313.6     319.3
bank    south 3      913  7       265.6     309.8     328.2     314.2     320.4
bank    north 0      974  7       260.6     304.0     322.7     309.8     315.1
bank    north 1      529  7       258.2     303.9     313.9     308.5     310.4
bank    north 2      537  7       263.4     306.8     322.7     311.7     318.1
bank    north 3      848  7       262.7     310.0     324.2     316.4     316.3
ing     west        3416  7-8     258.9     306.6     321.1     311.5     320.5
ing     east          90  7       260.5     304.8     314.5     309.7     n/a
lst     west        1525  6-8     253.2     302.3     328.4     311.9     323.4
lst     east        2822  6-8     253.6     302.0     329.5     311.5     323.8
meta    west copy    169  8-9     268.3     315.4     326.2     324.2     323.1
meta    east copy     98  8-9     267.7     314.5     327.2     321.5     322.5
rel     west          42  7       262.3     310.1     321.2     318.4     317.9
rel     east        4420  7-8     260.3     308.2     326.5     316.8     318.0
sb      west        2892  7-8     257.8     304.1     326.0     312.6     325.7
sb      east          18  7       257.7     303.8     313.5     307.6     n/a
======  =========  =====  ======  ========  ========  ========  ========  ========

The tree builder built this tree two to three stages deeper than release
1.3's and about evenly across the branches, the bank root gate still hanging
straight on the scan multiplexer. Its late arrivals spread over 27.5 ps and its skew is
76.3 ps in full and 75.4 ps in half, at 329.5 and 327.6 ps of insertion. The
latest sink is a stream-list register (``u_stream_lists.g_stream[8]``) and the
earliest a stream-list register too. The gated registers' median is still up
to 13 ps later than the ungated registers' in a region.

Before and after
----------------

=============================================  ==========================  ==========================
Figure                                         Release 1.3                 Release 1.4
=============================================  ==========================  ==========================
Skew of the tree as built, full / half         87.1 / 86.0 ps              76.3 / 75.4 ps
Late arrivals' spread, tree as built           40.7 ps                     27.5 ps
Insertion, full / half                         321.9 / 319.6 ps            329.5 / 327.6 ps
Buffers of the balance after routing           87                          0
Hold buffers of the repair after it            316                         0 (one cell resized)
Skew after the balance, full / half            76.0 / 75.0 ps              76.3 / 75.4 ps
Setup, full / half / shift, SS                 +77.8 / +332.3 / +62.3 ps   +62.8 / +332.6 / +62.6 ps
Hold, full / half / shift, FF                  +7.0 / +7.0 / +7.0 ps       +9.8 / +9.8 / +9.4 ps
Hold into the lockup latches, shift, SS / FF   +77.6 / +31.6 ps            +68.2 / +25.5 ps
Setup out of the lockup latches, shift, SS     +4,449.1 ps                 +4,474.5 ps
eng_clk low phase at the registers, full,      471.6 / 484.4 ps            470.5 / 486.3 ps
SS / FF
=============================================  ==========================  ==========================

Setup, hold and the low phase are those of the record runs (runs/release_1_3.rst,
runs/release_1_4.rst). The lockup latches were timed in shift with the
project's own timer session (``flow/measure_load.tcl`` with the mode's
constraints, each corner's libraries alone), through each latch's ``D`` and
from its clock pin, on the rebuilt layout of release 1.3 and the layout of
release 1.4; all four latches meet setup and hold at both corners. The low
phase at the slow corner shortened by 1.1 ps, against the aim that it must
not: the deeper tree adds stages whose rise and fall delays differ.

Not done
--------

* The 72 ps aim for the tree as built is missed: 76.3 ps in full and 75.4 ps
  in half on release 1.4, with the 80 ps limit kept. Four designs were tried
  and three of them judged at global routing only.
* The tree builder's result moves with the placement: the same flow gave
  87.1 ps on release 1.3's placement and 76.3 ps on release 1.4's, and the
  grid change that moved the placement was not made for the tree.
