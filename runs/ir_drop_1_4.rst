Static drop on VDD in release 1.4
=================================

From release 1.2 to release 1.3 the static drop on VDD rose from 0.89% to
2.02% with the power grid unchanged, while VSS stayed at 0.84%. Every cell
draws the same current from VDD as it returns to VSS, so a rise on one rail
alone points at the grid of that rail, not at the cells.

Map
---

The sign-off command's ``ir`` check writes the voltage of every supply pin
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). ``flow/ir_map.py`` draws
the worst drop in each 1 um square, VDD on the left and VSS on the right,
north up, dark blue at no drop and red at 2.5%. ``make ir-map`` draws it from
the last sign-off run into ``doc/images/ir_drop.png``, and
``IR_DIR=`` and ``IR_PNG=`` name another run and picture.

On release 1.3's layout (rebuilt at commit f7ebe10, ``signoff run --only
power,ir``) the VDD map shows one bright line along the bottom row of the
centre band, above the south banks, brightest at its east end. The VSS map
has no such line (``doc/images/ir_drop_1_3.png``)::

   ir_map: .../ir/VDD.voltage.csv: 290097 pins, worst drop 2.02%
   ir_map: .../ir/VSS.voltage.csv: 290097 pins, worst drop 0.84%

The worst VDD pin is that of a filler cell at (210.38, 87.21) um, on that
row.

Trace
-----

The grid was read from the routed database at the worst point, layer by
layer, with the boxes and vias of each net between 195 and 216 um east and
75 and 100 um north:

* M9 and M8: the mesh straps of both nets cross the point on their 10.8 um
  pitch, and their vias to M7 are in place for both.
* M7: one strap of each net on the mesh pitch, at 198.3 (VSS) and 199.3 um
  (VDD), and at 209.1 and 210.1 um.
* M6: straps of both nets at 83.6 and 83.8 um over the bank and at 89.0 and
  89.2 um in the band, each with its vias to M7.
* M5: over bank 7 the macro grid's straps end at 85.6 (VDD) and 86.0 um
  (VSS). In the band the core straps begin at 87.457 um (VSS) and 87.727 um
  (VDD).
* Cell rails: the band's first row lies between 87.21 and 87.48 um, with
  VDD at its bottom (87.201 to 87.219 um) and VSS at its top. The VSS rail
  at 87.47 um has its via stack from M2 to M5 at every VSS strap. The VDD
  rail at 87.21 um has none: the nearest VDD strap starts half a micron
  above it.

The core straps stop at the macro grid's halo, 1 um from the top of the south
banks at 86.16 um, which ends at 87.16 um. A via on the rail at 87.20 um would
need the strap to reach below the halo's edge, so the grid generator trimmed
every VDD strap to its next rail at 87.74 um. The bottom VDD rail of the
band's first row was therefore fed only where it crosses the channels between
the bank pairs, whose rows and straps run down between the banks, and along
the M1 and M2 rail from there. East of the last channel, from 196.5 to
214.3 um, the rail is fed from its west end alone, and the drop grows toward
the die's edge. The north row is not affected: there the rows end 1.11 um
from the banks and both rails of the last row reach their straps.

Fix
---

``flow/pdn.tcl`` now finds, by query, the smallest distance between a macro's
top or bottom edge and the nearest cell row above or below it (1.050 um) and
gives the macro grid a halo 0.2 um smaller than that above and below the
macros (0.850 um), so that the core straps reach past the first rail with
room for the via. The left and right halo stays at 1 um::

   power grid: rails from 1.050 um of the macros, macro grid halo 0.850 um above and below

The VDD strap at 207.79 um now begins at 87.187 um with its via stack on the
rail at 87.21 um. Nothing else in the grid moved.

The change moved the placement, and on the new layout global routing first
left one M3 edge west of the north channels (145.9, 201.8 um) one track past
the three quarters of its tracks that it may fill, with free tracks under it.
Global routing now keeps a fifth of the M3 tracks in hand instead of a quarter
(``flow/route_layers.tcl``), after which it ends with no overflow and the
tightest area at 100% of what detailed routing can fill, and detailed routing
is clean.

Before and after
----------------

=============================  ==============================  ==============================
Figure                         Release 1.3                     Release 1.4
=============================  ==============================  ==============================
Static drop, VDD               2.02% (14.1 mV)                 0.90% (6.27 mV)
Static drop, VSS               0.84% (5.88 mV)                 0.83% (5.81 mV)
Worst VDD point                filler on the band's first      supply pins of the west
                               row, (210.38, 87.21) um         metadata macro, (21.30,
                                                               173.18) um
Global routing overflow        0, tightest area 97%            0, tightest area 100%
Detailed routing violations    0                               0
=============================  ==============================  ==============================

The release 1.3 figures are those of its record run (runs/release_1_3.rst)
and agree with the rebuilt layout's run above. The release 1.4 figures are
those of its record run (runs/release_1_4.rst). The specification's split of
the 2.5% is 4 mV in the mesh, 6 mV in the straps and 5.75 mV in the rails and
macro stripes. Both rails now have their worst point at the supply pins of
the west metadata macro, within 0.07 points of each other, which is the drop
that the grid gives elsewhere in the core, and the drop map of release 1.4
(``doc/images/ir_drop_1_4.png``) shows no line along the band's edge.
