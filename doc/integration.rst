=====================
cre Integration Notes
=====================

The cre block is handed to chip integration as one flat hard block of
220.644 by 353.16 um in ASAP7, with 1,290 signal pins and the supply pins
``VDD`` and ``VSS``. ``make views`` writes its views under
``build/cre/views/`` from the final routed database, after the layout has
reached GDS. The ports and their timing are specified in the cre Interface
Specification, and the outline, pins and power grid in the cre Specification,
section Floorplan.

Views
=====

=======================  ==========================  =================================================
File                     View                        Source
=======================  ==========================  =================================================
``cre.gds``              layout                      copy of the final merged GDS
``cre.lef``              abstract                    ``write_abstract_lef`` on the final database
``cre.v``                gate netlist                copy of the final netlist
``cre.spef``             parasitics                  copy of the extraction of the routed layout
``cre_<mode>.sdc``       constraints of one mode     ``write_sdc`` after reading the mode's committed
                                                     constraints on the final database
``cre_<mode>_ss.lib``    timing model, slow corner   ``write_timing_model``, one session per model
``cre_<mode>_ff.lib``    timing model, fast corner   ``write_timing_model``, one session per model
=======================  ==========================  =================================================

The modes are ``full``, ``half`` and ``shift``, as in the cre Specification,
section Clocks and modes.

The abstract blocks every layer that the block uses over the whole die, the
pins excepted, so the top routes no wire across the block.

Each SDC is written in a session that has read the mode's committed
constraints with the clock tree built, both corners and the parasitics. The
file is flat and stands alone: it sources no other file, calls no procedure,
and holds every port delay as a number with its reference pin. The driving
cell of the inputs loses the slow library's name, so that the file reads at
either corner. The comments of the committed constraints, which give the
reason for every exception, are not carried over. The files in
``constraints/`` remain the reference.

Each timing model is written in a session of its own, with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output and would hide hold misses at the top. The models are
written from copies of the committed constraints that ``make views`` makes
without the ``set_driving_cell`` line, since the model would otherwise count
the clock port's driving cell into every arc. Their input arcs are tables of
the input transition, which the top's own drivers set.

``make views`` fails when a view is missing or empty, or when a session fails
or reports a constraint on an object that the layout lacks. Every model is
read back by the timer and must have a pin of the same direction for each
signal port of the routed block, a minimum and maximum clock tree path on the
engine clock pin, a clock-to-output arc from that pin on every tag and release
output (and scan output in shift), and both setup and hold against the same
clocks on every synchronous input. An instance of the model is then timed from
the engine clock pin to ``rel_valid``, and the fast model must be earlier than
the slow one on both the late and the early side. Every SDC is read on
``cre.v`` and ``cre.spef`` at both corners from a folder of its own, away
from the repository root, and any warning on an object that the file names
fails the check.

Timing models
=============

The slow corner is the kit's SS libraries at 0.63 V and 100 C and the fast
corner its FF libraries at 0.77 V and 0 C. Both use the one RC set of the
extraction. The arcs carry the block's own derate, 5% on cells and nets and
10% on the SRAMs, so the top should not derate the cre cell again.

The clock-to-output of ``rel_valid`` below was timed through each model with
an ideal clock edge at the engine clock pin and a load of 5 fF, in the
``make views`` run on the routed layout built from commit 0b535b7.

==================  ==========  ==========  ==============  ===============
File                Mode        Corner      Engine clock    ``rel_valid``
                                                            late / early
==================  ==========  ==========  ==============  ===============
``cre_full_ss``     full        slow        ``lnk5_clk``    390.1 / 366.8 ps
``cre_full_ff``     full        fast        ``lnk5_clk``    239.7 / 226.6 ps
``cre_half_ss``     half        slow        ``lnk4_clk``    388.3 / 365.8 ps
``cre_half_ff``     half        fast        ``lnk4_clk``    238.1 / 225.6 ps
``cre_shift_ss``    shift       slow        ``scan_clk``    390.4 / 367.7 ps
``cre_shift_ff``    shift       fast        ``scan_clk``    244.6 / 231.8 ps
==================  ==========  ==========  ==============  ===============

The same run read each SDC back on the netlist and parasitics with the
following worst slacks.

======  ==============  =============  ==============  =============
Mode    Setup, slow     Hold, slow     Setup, fast     Hold, fast
======  ==============  =============  ==============  =============
full    33.7 ps         26.8 ps        232.9 ps        8.5 ps
half    332.3 ps        26.8 ps        403.7 ps        8.5 ps
shift   62.3 ps         26.8 ps        133.7 ps        8.5 ps
======  ==============  =============  ==============  =============

Clock pins and latency
======================

The models carry the insertion delay of each clock pin as a minimum and a
maximum clock tree path over the registers that the pin reaches. The figures
below are for a rising edge with no transition at the pin, from the same run.

============  =====================  =================  =================
Pin           Drives                 Slow, min / max    Fast, min / max
                                     (ps)               (ps)
============  =====================  =================  =================
``lnk5_clk``  eng_clk in full        27.5 / 271.0       21.7 / 183.9
``lnk4_clk``  eng_clk in half        27.7 / 269.1       21.9 / 182.2
``fab_clk``   AHB-Lite side          168.6 / 185.7      117.5 / 129.9
``scan_clk``  both trees in shift    175.1 / 271.3      121.1 / 188.8
============  =====================  =================  =================

The minimum on a link clock pin is that of the glitch-free multiplexer's own
registers beside the pin, not that of the engine's registers. A link clock
that does not drive eng_clk in a mode, and either link clock in shift, reaches
only those registers, at about 28 ps slow and 22 ps fast. ``fab_clk`` runs in
full and half only, and ``scan_clk`` in shift only.

Port budgets
============

A port budget counts from the mean arrival of the capturing or launching clock
at the block's registers (cre Interface Specification, section Conventions).
The chip balances that mean against the controller's and the hub's trees
within the insertion limit (cre Specification, section Insertion and skew).
In the flat SDC each port delay is given against the clock pin of the register
nearest the mean at both corners, with ``-reference_pin``:

============  ==========  ============================================
Clock         Modes       Reference pin
============  ==========  ============================================
``eng_clk``   full, half  ``u_ingress.bw_addr[24]$_DFF_P_/CLK``
``fab_clk``   full, half  ``u_regs.clear_pend_q[1]$_SDFF_PP0_/CLK``
``scan_clk``  shift       ``u_scoreboard.end_err$_DFF_P_/CLK``
============  ==========  ============================================

These names hold for ``cre.v`` of the same run only, since each layout picks
its own. The timing models hold no budget. Their arcs count from the clock pin
and include the block's clock latency, so a top that reads them sets its own
port constraints.

Power and layers
================

The supply pins are straps on M9, 1.6 um wide, running north to south over
the core from 2.151 to 351.009 um. There are 21 of each, alternating
every 5.4 um and repeating every 10.8 um, with the first ``VSS`` strap at
x = 3.36 um and the first ``VDD`` strap at x = 8.76 um. The top joins them on
M9, since the abstract blocks M8 and M9 elsewhere. Signal pins are on M4 at
the west and east edges and on M5 at the north and south edges (cre
Specification, section Pins). Signals inside the block use M1 to M7, and M8
and M9 carry its power mesh.

The block takes the whole static IR drop limit of 2.5% per rail for itself
(cre Specification, section Power grid), so a chip that feeds it through a
grid of its own has to share that limit out between the levels.

Scan
====

====================  ======  =========  ==========================================
Port                  Dir     Edge       Use
====================  ======  =========  ==========================================
``scan_clk``          in      south      shift clock, 10.0 ns, on both trees
``scan_mode``         in      south      0 in full and half, 1 in shift
``scan_en``           in      south      0 in full and half, 1 to shift and 0 to
                                         capture in shift
``scan_in[7:0]``      in      south      one input per chain
``scan_out[7:0]``     out     south      one output per chain
====================  ======  =========  ==========================================

The eight chains hold every register but the multiplexer's own (cre
Specification, section Test). In full and half the constraints and models time
the scan ports against eng_clk, with a budget of 50% of its period. In shift
every synchronous port is timed against ``scan_clk`` with a budget of 50% of
10 ns. The chain order is not among the views.

What the views leave out
========================

* The models are NLDM tables of timing alone, with no power, leakage or noise
  data, and no typical corner.
* Paths through the SRAMs rest on the kit's abstract, typical-only SRAM views,
  so their figures are estimates.
* ``pause_ack`` is bounded as an asynchronous output in the constraints
  (a maximum delay with no hold check). Path exceptions with ``-to`` are not
  carried into the models, so there it has a plain clock-to-output arc from the
  engine clock. The asynchronous inputs ``rate_sel``, ``eng_rst_n`` and
  ``pause_req`` have a setup arc from their bound and no hold arc.
* There is no transistor-level netlist for LVS, because the kit has no LVS
  deck, and no DEF with the scan chains.
* The views are of the current routed layout, which is not signed off. Its
  open items apply to them too.
