Layout pictures
===============

The pictures in this folder are generated files, committed with the scripts
that draw them.

====================  ====================================  ==================================
Picture               Target and script                     Input
====================  ====================================  ==================================
``cre_routed.png``    ``make doc/images/cre_routed.png``,   ``6_final.def`` in the folder that
                      ``flow/picture.py``                   ``PICTURE_RESULTS`` names
                                                            (``build/cre/results`` by default)
``cre_placed.png``    ``make doc/images/cre_placed.png``,   the global placement,
                      ``flow/picture.tcl``                  ``build/cre/results/3_3_place_gp.def``
``ir_drop_1_3.png``   ``make ir-map``, ``flow/ir_map.py``   ``ir/VDD.voltage.csv`` and
``ir_drop_1_4.png``                                         ``ir/VSS.voltage.csv`` of a sign-off
                                                            run (``IR_DIR``)
====================  ====================================  ==================================

Routed picture
--------------

The routed picture is drawn from the final DEF and the platform's LEF files.
The macros are outlined and labelled with their bank number or metadata copy.
Standard cells are coloured by unit. A register or wrapper cell belongs to the
unit whose instance prefix (such as ``u_ingress``) its name carries. Most
cells of the netlist carry no unit name, because synthesis flattens the
combinational logic and the layout adds hold, repair and port buffers. Such a
cell takes the unit that most of the already coloured cells on its nets have,
in rounds outward from the named registers, with clock nets and nets of more
than 32 cells left out. Their colour is therefore an estimate of the unit,
not a fact of the netlist. Clock tree buffers are grey, and fill, decap and
tap cells are left out.

The clock multiplexers, root gates, synchronizers and gate-enable registers
are black. A labelled frame marks the clock root at the core centre (``u_clk_mux``,
``u_scan_mux_eng`` and the ``u_gate_*`` cells) and each ``*_clk_trunk_buf``.
The routed wires of the two link-clock trunks from their buffers to
``u_clk_mux`` are drawn 1.2 um wide, far wider than routed, so that they
show. Every signal pin is a tick outside its die edge, coloured by its
interface. The small groups (link clocks and controls, scan) have longer
ticks, drawn over those of the large group beside them.

The script exits with an error when an input is missing, when the DEF has no
placed components, nets or signal pins, and when it finds no macros, no root
gate, no ``u_clk_mux``, no routed trunk to it or no cell of a unit in the
legend. It also fails on a unit prefix, pin or macro that the legend does not
cover.

The present ``cre_routed.png`` was made by ``make doc/images/cre_routed.png``
from the routed layout of the record run of release 1.4. The script printed
145 cells of no unit, 1,633 clock tree buffers, 33 clocking cells, 18 macros
and 1,290 pins.

Drop maps
---------

Each drop map shows the static drop of VDD on the left and of VSS on the
right, north up, as the worst drop of the supply pins in each 1 um square,
from dark blue at no drop through green and yellow to red at 2.5% of the
supply. Squares without a pin, such as the macros' inner area, stay dark. The
script exits with an error on a missing file, a missing column, an unreadable
line or a file with no pins. ``ir_drop_1_3.png`` was drawn from a sign-off run
(``--only power,ir``) on release 1.3's layout rebuilt at commit f7ebe10, and
``ir_drop_1_4.png`` from the record run of release 1.4.
