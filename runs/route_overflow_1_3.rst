Global routing overflow of release 1.3
======================================

Global routing of the release 1.2 layout ended one track over the capacity of
one M6 edge, which the detailed router then cleared::

   M6             1236005        376981           30.50%             1 /  0 /  1
   Total          8656200       2389351           27.60%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (145.9, 234.8) (148.2, 237.1) um: 99% of what
   detailed routing can fill; 0.0% of the die is above 100%.

The aim was a layout that reaches detailed routing with no overflow, with
every target of release 1.2 kept. The RTL (fcf02ea), the synthesized netlist,
the die, the pins, the grid and the locked limits are unchanged. Every run
below was built at eight threads from the release 1.2 netlist.

Cause
-----

The congestion report names the edge and the seven nets on it::

   violation type: Horizontal congestion
   	srcs: net:_042778_ net:_051191_ net:_051654_ net:_060999_ net:_061838_ net:_062135_ net:_062628_
   	comment: capacity:6 usage:7 congestion:1
   	bbox = (146.4900, 60.9900) - (147.0600, 61.5600) on Layer -

The edge lies 0.34 um inside the east edge of bank 4, whose pins face the
channel between banks 4 and 5, at the height of its write data pins. Over a
bank only M5 to M7 are free, and M6 is the only horizontal layer, so a net
that comes down over a bank reaches a pin on that bank's edge along M6. The
seven nets are write data pins: ``wd_in[65]``, ``[69]`` and ``[70]`` of bank 4,
``[70]`` of bank 5, ``[69]`` of bank 6 and ``[33]`` and ``[69]`` of bank 7. Each
is driven by an inverter after the OA332 that selects between the bank's two
write buffer entries and the write register, and those cells sat between
x = 82 and 133 um, west of bank 4. Four of the seven nets therefore came down
over bank 4 and ran east on M6 across its pin edge towards banks 5 to 7.

Left to the placer, the write side of the east banks sat by the ingress at the
west of the band. The centroids of the write buffer entries on the release 1.2
layout:

==========  ==========================  ============================
Banks       Write buffer entries, x     Channel of the pair, x
==========  ==========================  ============================
0 to 3      39 to 73 um                 23 and 65 um
4 to 7      83 to 110 um                151 and 193 um
8 to 11     90 to 125 um                193 and 151 um
12 to 15    36 to 72 um                 65 and 23 um
==========  ==========================  ============================

The write data of banks 4 to 11 thus ran 40 to 110 um over the bank rows. The
same mechanism loads every pin edge that lies between a net and its bank. The
M6 guides of the global route that cross the gcell boundary next to each
bank's pin edge were counted from ``route.guide`` with a short script that was
not kept. On the release 1.2 layout the pin edges of banks 3, 4, 11 and 12
were full (six tracks) on 50, 23, 29 and 26 gcell rows. At bank 12 most of the
load is read data: on the fourth trial below, 317 of the 557 nets that crossed
it were read data of banks 13, 14 and 15, whose read data registers sit by the
release at x = 121 to 133 um. This pin edge overflowed in the earlier
layouts of runs/route_overflow.rst as well.

The channel itself and the grid are not the cause. The channels were nearly
empty of cells on the release 1.2 layout, a channel's vertical gcell edges hold
26 to 27 tracks, and the M6 straps leave one track on every ninth or tenth
gcell row of a pin edge, but not on the row of the overflow.

Fix
---

``flow/regions.tcl`` places each bank's write side in a region of the band
directly above (south row) or below (north row) the bank itself: its two write
buffer entries (``u_buf0``, ``u_buf1`` with their leaf gates, 282 cells) and the
cells that drive its write data pins (the inverter on each pin and the cell
before it, 256 cells, found by connectivity). Its write data then comes down
over its own bank and crosses no other pin edge. The read data registers of
the pair at the west end of each row (banks 0 and 1, 14 and 15) go into the
same regions, so that their read data no longer crosses the pin edges of the
next pair on its way east. Each region is the width of its bank and as deep
as its cells' area at 45% fill::

   regions: 538 cells of bank 4 in 16.7 x 17.3 um at (130.7 87.2)
   regions: 666 cells of bank 15 in 16.7 x 23.2 um at (2.2 235.5)

The valid bits and pointers of the buffers stay free, because the release's
arbiter takes the busy bits from them in the same cycle. With them in the
region (first trial) the placed slack in full fell to -2.8 ps on that path.
The other read data registers stay free too. At the channel mouths they
brought the read buses into the band, which overflowed beside the release's
selection logic (third and seventh trials).

Trials
------

Each trial ran from the floorplan to global routing (``make place``, then
``make grt``). Overflow and the tightest area are the final figures of the
global routing log. The setup slack is the worst slack of the flow's report at
global route (the layout's own parasitics, the layout constraints); most of
its change between trials comes from how much the last sizing pass of the
global route step recovers, which starts between +6 and +24 ps in every
trial and in release 1.2 (+18.3 ps).

=====  ====================================================  ========  =========  =========
Trial  Cells in the regions                                  Overflow  Tightest   Setup at
                                                                                  global
                                                                                  route
=====  ====================================================  ========  =========  =========
1.2    none (release 1.2)                                    1         99%        +69.6 ps
1      write buffers, valid bits and pointers of a pair,     15        106%       +44.2 ps
       24 um centred on the channel
2      write buffers, each bank over its half of the pair    28        104%       +24.2 ps
3      as 2, with the write data drivers and every read      23        106%       +18.0 ps
       data register
4      as 2, with the write data drivers                     1         98%        +18.8 ps
5      as 4, with the read data registers of both west       11        105%       +63.9 ps
       pairs of each row
6      as 4, each region over its own bank alone             19        99%        +55.2 ps
7      as 4, with the read data registers of the north-west  26        108%       +71.0 ps
       pairs
8      as 6, east pairs only                                 30        101%       +48.2 ps
9      as 4, with the ingress's write registers of each      13        102%       +38.8 ps
       bank (``bw_data``, ``bw_addr``, ``bw_valid``)
10     as 4, with the read data registers of the west end    2         101%       +31.9 ps
       pair of each row
11     as 10, each region over its own bank alone (chosen)   0         103%       +16.0 ps
=====  ====================================================  ========  =========  =========

In the second trial the placer put about 300 of the write data inverters into
each channel, next to the pins, and the channel mouths overflowed. From the
third trial on the drivers went into the regions. Trial 4 cleared every write
data edge but left one track over at the read data rows of bank 12, whose pin
edge was full on 54 rows. Trial 9 follows the specification's plan of bank
write registers at the channels, but banks b and b + 8 share each lane
selection, so the write bus became 1,024 nets that each join a bank in the
south row and one in the north row, and the mouth of channel 4/5 overflowed.
Trial 4 was built twice and gave the same congestion report.

Result
------

The layout of trial 11, built again by ``make gds THREADS=8`` with the
committed scripts::

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/30
   M6             1236005        346549           28.04%             0 /  0 /  0
   Total          8655876       2484021           28.70%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (156.2, 166.4) (158.5, 168.7) um: 103% of what
   detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

Global routing ends with no overflow, and the incremental routes after the
repairs of the global route step add none. No pin edge is full on any gcell
row (the most loaded, bank 12, carries 379 crossings, against 474 on release
1.2). The margin is small. The routing iterations reached zero only at their
fifth round, and the tightest area, in the release's selection logic east of
the clock root where all sixteen read buses meet, is at 103% of what detailed
routing can fill, against 99% on release 1.2. A change of the placement can
therefore bring back an edge or two of overflow there. ``make
check-floorplan`` passed all 12 of its checks on the placed layout (outline,
utilization, keep-outs, pin sides, macros, routing layers and the eight scan
chains).

Before and after
----------------

Release 1.2 figures are those of its record (runs/release_1_2.rst); its
``make measure-cells`` was repeated on its layout for the cell count. Release
1.3 figures are from the layout above: the sign-off command's
``--only slack,electrical`` run, ``make measure-clock`` and ``make
measure-cells``.

=============================================  ======================  ======================
Figure                                         Release 1.2             This layout
=============================================  ======================  ======================
Global routing overflow                        1 track, 1 M6 edge      0
Tightest area at global route                  99%                     103%
Setup at global route (flow report)            +69.6 ps                +16.0 ps
Setup, full / half / shift, SS                 +89.0 / +334.4 /        +42.9 / +328.5 /
                                               +64.4 ps                +58.5 ps
Hold, full / half / shift, FF                  +8.3 / +8.3 / +8.3 ps   +8.7 / +8.7 / +8.7 ps
eng_clk insertion, full / half                 303.8 / 302.2 ps        330.8 / 329.9 ps
eng_clk skew, full / half                      72.3 / 71.3 ps          76.6 / 75.7 ps
Detailed routing violations                    0                       0
Standard cells (routed)                        92,360                  98,128
Cell area, utilization                         15,247 um2, 53.5%       15,634 um2, 54.0%
SLVT share                                     4.8%                    3.4%
Die                                            216.32 x 346.14 um      216.32 x 346.14 um
=============================================  ======================  ======================

Figures that moved by more than 5 ps:

* Insertion rose by 27.0 ps in full and 27.7 ps in half. The 4,864
  registers of the regions (the write buffers of every bank and the read data
  of four banks) moved from the middle of the band to its north and south
  edges, so the tree reaches further. The latest sink is
  ``u_release.br_valid[13]``. The limit is 350 ps.
* Skew rose by 4.3 and 4.4 ps, which is less than 5 ps, but leaves 3.4 ps of
  margin in full against 7.7 ps before. The late arrivals spread over 29.2 ps
  (28.8 ps before), so most of the rise comes with the 5% derate on the
  longer path that every sink shares.
* Setup in full at the slow corner fell by 46.1 ps, to +42.9 ps. The worst
  path is now the ingress's beat register (``u_ingress.u_beat_q``) to the
  scoreboard's ``s1_slack_large`` through a chain of eleven full adders. Its
  launch register, below a leaf gate of the ingress, takes the clock at
  318.5 ps and the scoreboard register at 265.8 ps, so the deeper tree costs
  this path about 53 ps. In release 1.2 the worst path was ``rel_ready`` into
  the skid count. The sign-off run's own summary gives
  ``setup_slack_ns=0.042931 hold_slack_ns=0.008698``.
* Setup in half and shift fell by 5.9 ps each. The worst path of both modes
  is now the clock multiplexer's enable path from ``u_clk_mux.u_en4_b`` to
  ``u_clk_mux.u_en5`` (``u_rate5_b`` to ``u_en5`` before), whose cells the
  placer put differently within the clock root region.
* Setup at global route fell by 53.6 ps, from the last sizing pass as said
  above.

The timing repairs added 5,028 more ``rebuffer`` cells than on
release 1.2, since the regions lengthen the nets between the ingress, the
regions and the release, so the routed cell count rose by 6.2% and the cell
area by 2.5%.

Not run
-------

The whole sign-off run was not started, so IR drop, DRC, the routing and
antenna checks, the clock slew, equivalence and the bench were not run on this
layout; the grid is unchanged. ``make measure-power`` and ``measure-pulse``,
the netlist simulations and ``make views`` were not run, so workload and idle
power and the eng_clk phases are not measured. No trial changed the global
routing settings, the placement density or the routability aim.

The netlist without full adders
-------------------------------

The timing models of release 1.3 drop the full adder ``FAx1`` from synthesis
and layout (run record Timing models of release 1.3), so the netlist changed
after the trials above, and they were judged again on the new netlist. Each
row ran from the floorplan to global routing at eight threads. The skew is the
tree builder's own figure at the clock tree stage, which on the chosen layout
came within 0.1 ps of ``make measure-clock`` on the routed one.

=====  ===================================================  ========  =========  =========
Trial  Placement                                            Overflow  Tightest   Skew at
                                                                                 the tree
=====  ===================================================  ========  =========  =========
12     no bank regions (the flow of release 1.2)            16        n/a        n/a
13     bank regions of trial 11 alone                       1 (M4)    n/a        n/a
14     no bank regions, write registers padded by two       1 (M6)    n/a        76.2 ps
       sites a side, placement aimed at 85% of the tracks
15     as 13 with the padding, aimed at 90%                 1 (M3)    n/a        n/a
16     as 13 with the padding, aimed at 85% (chosen)        0         97%        86.9 ps
17     as 16 with the regions of the write side only        2         n/a        88.6 ps
18     as 16 with the regions of the west end read data     24        n/a        77.1 ps
       only
=====  ===================================================  ========  =========  =========

The regions alone left one M4 edge over among the ingress's bank write
registers (``bw_data``, at 77.5, 147 um), where the new netlist's mapping of
the adders put more cells. Two sites of padding on each side of those
registers in global placement (``flow/place_padding.tcl``) and a placement
aimed at 85% of the routing tracks (``-routability_target_rc_metric 0.85``)
cleared it. Without the regions the read data of banks 13 to 15 again filled
bank 12's pin edge on M6 (68.4, 332.9 um), and at 90% one M3 edge below the
channel of banks 10 and 11 stayed over.

Trial 16 routes with no overflow and no detailed routing violation, but its
eng_clk skew was 87.0 ps in full on the routed layout, over the 80 ps limit
(insertion 321.9 ps, late arrivals over 40.7 ps). The latest registers are
the forwarding words of the release's metadata copy at the east end of the
band (``u_meta_store.g_copy[1].fwd_word``, 321.9 ps), three small leaves at
the end of a chain of ``BUFx4`` below the metadata root gate. The earliest
are read data registers of the bank array (``br_data``) at the west ends of
the rows, whose branch leaves the scan multiplexer without a buffer level,
at 234.9 ps early. Within a leaf the arrivals lie at most 4.3 ps apart, so the
spread lies between leaves.

The tree builder's own means did not close it on this layout:

=====================================================  ===============================
Change at the clock tree stage                         Skew, full (routed unless noted)
=====================================================  ===============================
none (trial 16)                                        87.0 ps
skew bound 58 ps instead of 30 ps                      92.1 ps
skew bound 0                                           90.7 ps
no ``BUFx4`` among the tree's buffers                  95.8 ps, and 6 tracks of overflow
the layout tool's tree repair, at the tree and routed  no change, its rounds were undone
one buffer ahead of each leaf more than 30 ps before   81.0 ps (22 buffers)
the latest, by placement parasitics
the same at 22 ps                                      81.1 ps (520 buffers), 1 track
the same at 30 ps, by global route parasitics          81.0 ps (73 buffers)
=====================================================  ===============================

The balance at the clock tree stage judged the leaves by estimated wires and
by late arrivals alone, since the flow's session there holds both corners and
its early arrival is the fast corner's. Between a leaf's latest late and
earliest early arrival the derates leave 43 to 52 ps, so a late window left
the earliest early arrival uncertain by about 9 ps, and the estimated wires
misjudged the leaves by several ps more.

The balance therefore moved to the routed layout
(``flow/route_clock_balance.tcl``). After detailed routing the wires are
extracted and only the slow corner's libraries are read, so each leaf is
judged by the same early and late arrivals as ``make measure-clock``. Each
leaf whose earliest early arrival lies more than 75 ps before the latest late
arrival gets a ``BUFx4_ASAP7_75t_SL`` ahead of its leaf driver, placed beside
it, and the changed nets are routed again (a few seconds). A buffer delays its
leaf by 20 to 26 ps late. A leaf within 20 ps of the latest arrival gets
none, and a buffer that makes its leaf the latest is removed again::

   clock balance: routed, latest late arrival 321.3 ps, earliest early arrival 234.9 ps, skew 86.4 ps
   clock balance: round 1, 67 buffers kept, 1 taken out, latest late arrival 321.3 ps, earliest early arrival 242.8 ps, skew 78.6 ps
   clock balance: round 2, 18 buffers kept, 0 taken out, latest late arrival 321.3 ps, earliest early arrival 243.5 ps, skew 77.8 ps
   clock balance: round 3, 2 buffers kept, 0 taken out, latest late arrival 321.3 ps, earliest early arrival 245.9 ps, skew 75.4 ps
   clock balance: round 4, 0 leaves to move up

The later rounds find leaves that took the edge earlier after their parent
lost the load of a leaf driver. In the log a leaf to move up is one to
delay. A first version, which kept a leaf back when its late arrival plus
26 ps passed the latest arrival and took no buffer out, stopped at 78.5 ps
(65 buffers in three rounds). The first build of this step, without a hold
repair after it, failed sign-off hold at the fast corner by 0.2 ps on two
scan paths (``u_meta_store.g_copy[0].g_entry[3]`` to ``g_entry[2]``, from
``QN`` straight to ``SI``), whose capturing leaf the balance had delayed by 15.1 ps
at that corner. ``flow/route_hold.tcl`` now repairs the ends under the flow's
hold margin of 10 ps at the fast corner on the extracted wires, with both
corners loaded. A margin of 5 ps added 45 hold buffers and gave +2.9 ps of
hold in the sign-off run (``--only slack,electrical``); the flow's margin of
10 ps adds 316 and is kept.

The layout of release 1.3 against release 1.2, from the record runs of both
(runs/release_1_2.rst and runs/release_1_3.rst, which gives the reason for
each figure that moved by more than 5 ps):

=============================================  ======================  ======================
Figure                                         Release 1.2             Release 1.3
=============================================  ======================  ======================
Global routing overflow, tightest area         1 track, 99%            0, 97%
Detailed routing violations                    0                       0
Setup, full / half / shift, SS                 +89.0 / +334.4 /        +77.8 / +332.3 /
                                               +64.4 ps                +62.3 ps
Hold, full / half / shift, FF                  +8.3 / +8.3 / +8.3 ps   +7.0 / +7.0 / +7.0 ps
eng_clk insertion, full / half                 303.8 / 302.2 ps        321.9 / 319.7 ps
eng_clk skew, full / half                      72.3 / 71.3 ps          76.0 / 75.0 ps
=============================================  ======================  ======================
