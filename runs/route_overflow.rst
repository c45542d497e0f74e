Global routing overflow
=======================

Global routing of the layout of commit 0b535b7 ended with 13 tracks of
overflow on 13 gcell edges, which detailed routing then cleared::

   Total          9047551       2590386           28.63%             2 /  2 / 13
   [INFO GRT-9011] Tightest area (155.0, 165.3) (157.3, 167.6) um: 107% of what
   detailed routing can fill; 0.4% of the die is above 100%.

The aim was no overflow at the end of global routing, so that the detailed
router starts from routes that fit.

Where it was
------------

The congestion report named two places. Eight edges lay in the centre band
east of the clock root, around x = 153 to 160 um and y = 140 to 180 um. The
cells there are the release's selection of the bank read data: in a box of
17 by 50 um about 1,500 of them are AO332, OA332, AO32 and AO221 cells, with
up to eight inputs each, beside 93 read data registers; the read buses of all
sixteen banks end there. The placement density there was 60 to 63%, no higher
than elsewhere in the band, so the crowding is one of pins and wires, not of
cells. The other five edges lay at the pin edge of bank 12 (x = 68.4 to
69.5 um, y = 327 to 338 um), and on other layouts at the pin edge of bank 11
(x = 150 to 151.6 um, y = 296 to 303 um). There an edge has a capacity of 6
tracks, all on M6, since the bank blocks M1 to M4. The global route guides
showed read data of banks 12 to 15 and write data of banks 8 to 11 running
along M6 over the banks at the height of their pins, with rebuffered write
data from the north middle gap crossing bank 11 at the same height.

The overflow moves from run to run by a few tracks (5 to 17 on layouts of
the same placement), so the fix had to leave a margin rather than just reach
zero once.

Trials
------

Each trial was built to GDS at eight threads from the same synthesized
netlist, with the lockup latch change of runs/clock_lockup.rst in. Overflow
is the total of the final congestion report of global routing; the setup
figure is the sign-off command's ``--only slack`` worst setup in full at the
slow corner.

==========================================  ========  ==============  ===========
Layout                                      Overflow  Tightest area   Setup, full
==========================================  ========  ==============  ===========
0b535b7                                     13        107%            +40.4 ps
latch moved (5371c02 flow)                  17        108%            not run
placement density 0.55                      17        108%            not run
routability aim 0.9                         0         100%            not run
routability aim 0.85                        3         97%             not run
M6 straps 0.16 um and aim 0.9 (chosen)      0         101%            +66.5 ps
M6 straps 0.16 um and aim 0.85              0         95%             +29.2 ps
==========================================  ========  ==============  ===========

A density target of 0.55 gave the same global routes as 0.60, to the micron
of wire (1,729,388 um), although the placer's log shows the lower target; why
the placement came out the same was not looked into. The
placer's routability aim is the fraction of the routing tracks that its
swelling of cells in crowded areas aims at. At 0.9 the selection logic is
spread so that the clock tree and the repairs after placement, which add
wires there, still fit. The overflow at the banks' pin edges is on M6 alone:
the core grid's M6 straps, 0.288 um wide on a pitch of 5.4 um, crossed every
bank. At 0.16 um, the next width that the layer's rule allows, M6 gains 5.6%
of its tracks (1,220,169 to 1,288,822 after derating). The aim of 0.85 left
more room but cost 37 ps of setup, so 0.9 was taken.

The static IR drop was 0.75% on VDD and 0.74% on VSS with the wider straps,
against 2.5%. The whole sign-off run on the final layout gives the figure
with the narrow straps (runs/README.rst).

Result
------

The layout of commit 1c2439d (``make gds``, the same as the chosen trial byte
for byte)::

   Total          9117088       2521187           27.65%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (150.5, 204.1) (152.8, 206.3) um: 101% of what
   detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The tightest area is still at 101% of what detailed routing can fill in one
spot, so a later change of the placement can bring back an edge or two of
overflow.

The layout of release 1.0, which also keeps the port inverters (commit
67deb1f), ends global routing the same way::

   Total          9116636       2530848           27.76%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (150.5, 201.8) (152.8, 204.1) um: 100% of what
   detailed routing can fill; 0.0% of the die is above 100%.
