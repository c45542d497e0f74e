===========
cre Results
===========

The requirements ask for two results beyond sign-off. The first is a
simulation of 50 switches from full to half and back with reads outstanding,
which must lose no completion and produce no eng_clk pulse shorter than half
a lnk5_clk period (0.5 ns). The second is the measured ratio of the idle to
the full-load standard-cell power in full, which must be at most 15%.

On the layout of release 1.5, built at commit 984adef, the same checks of
``make signoff`` give both results again. The rate-switch simulation makes 52
switches, 50 with reads outstanding, loses nothing (4,817 requests, 8,998 of
8,998 release beats, error counters 0) and shows no eng_clk pulse under
0.501 ns. The idle standard-cell power is 2.8% of the workload's (1.406 of
49.975 mW, the clock tree 0.947 and 9.995 mW of it). The timer's low phase at
the register clock pins in full is 471.3 ps at the slow corner and 484.4 ps at
the fast corner, in half at least 966.9 ps, with 420.40 ps of pulse-width
slack in full at the slow corner (``make measure-pulse``). The gating checks
of the multiplexer's enables keep at least 30.58 ps (lnk5 hold, fast corner).
The handshake multiplexer of this release was also run alone with
``rate_sel`` changed back within a switch at every phase (``make mux-sim``):
2,856 scenarios, never both enables, no phase under 0.500 ns. The tables and
figures below are those of release 1.3 and were not taken again in detail.

Every figure below was taken on the layout of release 1.3 (``6_final.def``,
``.odb``, ``.v``, ``.spef`` and ``.sdc``), built at commit d507909, with the
testbench and the measurement scripts of that commit, by the project's checks
of ``make signoff`` there. Each table names the make target that gives
its figures (``make switch-sim``, ``make measure-pulse``,
``make check-clk-mux`` and ``make measure-power``). The targets read the
layout from ``RESULTS`` (``NETLIST`` for ``switch-sim``), which is
``build/cre/results`` unless given.

Rate switch
===========

The glitch-free multiplexer ``u_clk_mux`` changes eng_clk between lnk5_clk
and lnk4_clk through a four-phase handshake, while the engine is paused (cre
Specification, section Rate switch). The lnk5 side synchronizes ``rate_sel``,
lowers its own enable and raises a grant; the lnk4 enable follows the
synchronized grant and serves as the acknowledge, and the lnk5 side takes the
grant back, and raises its own enable again, only after it has seen the
acknowledge. Each enable changes on its own clock's falling edge and rises
only after the other is seen low, so each high phase of eng_clk is a whole
high phase of one link clock, also where ``rate_sel`` changes back within a
switch (``make mux-sim``, ``make proof-clk-mux``). The result is shown in three parts. The
simulation runs the routed netlist through the switches with zero-delay cells,
so it shows the multiplexer's logic and the traffic. The timer gives the
phases of eng_clk after the multiplexer and the tree, and it times each
enable against its own clock at the multiplexer's output cell, which the
simulation cannot show.

Simulation
----------

``make switch-sim`` runs the testbench's ``rateswitch`` run (seed 10) on the
routed netlist, with the kit's cell models without delays, the project's SRAM
models and a clock monitor on the outputs of ``u_clk_mux.u_mux`` and
``u_scan_mux_eng.u_mux``. lnk5_clk runs at 1.002 ns against lnk4_clk at
2.0 ns, so their phase drifts by 4 ps every lnk4_clk cycle and the switches
fall at every phase of the two clocks. The run switches twice from idle, with
every root gate closed, and then 50 times with reads outstanding, each
through the ``pause_req`` and ``pause_ack`` handshake. Between switches the
requester issues reads of 1 to 256 bytes at random offsets, the completer
returns them after 300 ns split at half of the 64-byte boundaries, and the hub
takes beats in 80% of the cycles (30% and 100% in some intervals). Five pauses
are withdrawn before ``pause_ack``.

The testbench accounts for every transfer of the run as follows.

=========================  ===============  ====================================================
Item                       Figure           Check
=========================  ===============  ====================================================
Requests accepted          4,338            each tag handed out must be free in the reference
                                            model, and STATUS reads 0 outstanding at the end
Completions sent           6,901 in 8,914   each is classified by the model, and the four error
                           beats            counters read back equal to the model's (0, 0, 0, 0),
                                            so a duplicated completion shows as unexpected
Reads released             4,338 of 4,338   every read must leave within the drain limit, so a
                                            lost completion or request leaves its read behind
Release beats              8,066 of 8,066   each beat is checked byte by byte against the model
                           due              in the issue order of its stream, so a lost or
                                            duplicated beat breaks the order or the framing
Switches at the            52 (26 each      the monitor counts an enable rising after the other
multiplexer                way)             fell, and the count must equal the testbench's 52
Switches with reads        50
outstanding
Phases of the switches     10 of 10         tenths of a lnk5_clk period at which lnk4_clk rose
                                            at a switch
eng_clk pulses             24,744           shortest high 0.501 ns, shortest low 0.501 ns,
                                            longest low 5.962 ns (the switch itself)
=========================  ===============  ====================================================

The run passes (``BENCH PASS`` and ``PASS switch-sim``). It took 122 s on
four threads. The shortest pulse is a whole phase of lnk5_clk at 1.002 ns, and the
longest low phase is within T_sw. With zero-delay cells a pulse
at the multiplexer output lasts from one link clock edge or enable change to
the next, so 0.501 ns is the width that the switching logic allows. Cell
delays, and any difference between the rising and the falling delay, are not
in this figure.

Phases after the tree
---------------------

``make measure-pulse`` reads the routed layout with its SPEF in each
functional mode at the slow and the fast corner, one corner per session, with
the mode's constraints and the clock tree propagated. For every register and
SRAM clock pin that eng_clk reaches (22,998 registers and 18 SRAMs) it takes
the rise and fall arrivals, late and early, and computes the high phase as the
fall arrival less the rise arrival and the low phase as the period less the
high phase, for the late pair and the early pair. The table gives the
shortest of each over the pins, and the same at the outputs of the two
multiplexers. Both edges travel the same path to a pin, so the derate is taken
on both alike. The script applies no limit to these figures. It fails when it
cannot read an input or a report, or when a pin has no arrival or no check.

=====  ======  =====================  ==========  =========
Mode   Corner  Place                  High (ps)   Low (ps)
=====  ======  =====================  ==========  =========
full   slow    link multiplexer       502.9       494.3
full   slow    scan multiplexer       502.0       489.2
full   slow    register clock pins    501.0       471.6
full   slow    SRAM clock pins        506.1       476.3
full   fast    link multiplexer       501.9       496.4
full   fast    scan multiplexer       501.2       493.2
full   fast    register clock pins    502.1       484.4
full   fast    SRAM clock pins        502.5       484.9
half   slow    link multiplexer       1,004.5     989.1
half   slow    scan multiplexer       1,003.6     984.0
half   slow    register clock pins    1,002.6     966.3
half   slow    SRAM clock pins        1,007.7     971.1
half   fast    link multiplexer       1,003.9     991.5
half   fast    scan multiplexer       1,003.2     988.3
half   fast    register clock pins    1,004.0     979.5
half   fast    SRAM clock pins        1,004.4     980.0
=====  ======  =====================  ==========  =========

The SRAM rows rest on the typical-only SRAM views, whose clock pin
capacitance loads the last buffer, so they are estimates.

The timer's own pulse-width check on the same pins gives the figures below,
against the minimum pulse width of the library (50.86 ps at the pin with the
least slack at the slow corner, 28.97 ps at the fast corner). The SRAM views
have no pulse-width limit, so the SRAM clock pins get their minimum-period
check instead (157 ps in the views).

=====  ======  =======================  ==================  ======================
Mode   Corner  Pulse-width slack (ps)   Shortest phase of   SRAM minimum-period
               against the library      the check (ps)      slack (ps), estimate
=====  ======  =======================  ==================  ======================
full   slow    +420.69                  471.55              +843.00
full   fast    +456.19                  484.37              +843.00
half   slow    +915.47                  966.33              +1,843.00
half   fast    +951.28                  979.46              +1,843.00
=====  ======  =======================  ==================  ======================

In half every phase is at least 966 ps.

The bound of half a lnk5_clk period in the requirements is on the pulses that
a rate switch produces, and the switch simulation judges it (0.501 ns, section
Simulation). In steady full mode the phases of lnk5_clk itself are 0.5 ns, so
any difference between the rising and the falling delay of the clock path
shortens one of them below 0.5 ns. No buffer path with unequal rise and fall
delays can keep both phases at exactly 0.5 ns. The phases at the sinks
therefore show the duty-cycle distortion of the path, and the limit that
applies to them is the minimum pulse width of the library. The sign-off run
judges it in its slack check: on this layout, in the run with ``--record``,
the worst pulse-width slack is +420.1 ps (full, slow corner) and every mode
and corner passes, and ``make measure-pulse`` gives +420.69 ps at the same
place.

Read strictly against 0.5 ns, the low phase at the register clock pins in full
is 471.6 ps at the slow corner (484.4 ps at the fast corner), 28.4 ps short,
from that distortion: the falling edge reaches the pins later than the rising
edge after its own clock edge. The lag builds up along the path. It is 5.7 ps
at the link multiplexer output (the modelled driver of the pin, the input
buffer, the trunk and the multiplexer cell), 10.8 ps after the scan
multiplexer and 28.4 ps at the sinks after the root gates, the distribution
tree, the leaf gates and the buffers of the clock balance. At the fast corner
it is 15.6 ps at the sinks. In release 1.2 it was 23.7 ps at the slow corner,
and in release 1.1, without leaf gates, 24.9 ps.

The timer leaves out the pulse-width checks at the sinks of any clock that a
path exception starts from (false paths and max delays alike), so the script
takes the exceptions between clocks off before that report. They change no
clock arrival. It then fails if any register clock pin has no pulse-width
check.

The figures leave out the following.

* The duty cycle of the link clocks at the pins is taken as exactly 50%. The
  PHY's own distortion adds to the figures above.
* Both corners use the one SPEF of the layout, extracted at the flow's single
  RC corner.
* The timer does not model the switch itself, and the simulation has no cell
  delays. That each enable changes only while its own clock is low at the
  multiplexer's output cell, which keeps each pulse a whole link clock phase
  under delays too, is timed in section Enable timing at the multiplexer.
* Pulses at the root gates' own clock pins are not reported.
* The script gives the pulse-width and minimum-period slacks without a
  verdict; the sign-off run's slack check judges them (section Runs).

Enable timing at the multiplexer
--------------------------------

The output cell of the multiplexer is the AO22 ``u_clk_mux.u_mux``. Each
enable is registered on the falling edge of its own link clock and drives the
AND input beside that clock.

============  ===================  ==========  =============
Enable        Register             Enable pin  Clock pin
============  ===================  ==========  =============
lnk5 enable   ``u_clk_mux.u_en5``  A2          A1 (lnk5_clk)
lnk4 enable   ``u_clk_mux.u_en4``  B2          B1 (lnk4_clk)
============  ===================  ==========  =============

The cell passes whole pulses only if each enable changes while its own clock
is low at the cell's pins. This is an active-high gating check, with setup
against the rising edge of the clock pin and hold against its falling edge. The
functional modes hold both enables constant by case analysis, so no mode
times it.

``make check-clk-mux`` reads the final netlist as Verilog with the layout's
SPEF, at the slow and then the fast corner, with the constraint set
``constraints/cre_switch.sdc``. The set creates both link clocks at their
ports and propagates them through the multiplexer with no case analysis, and
it takes the derates (5% early and late on cells and nets), the uncertainty
(30 and 60 ps setup, 8 ps hold) and the crossing bounds of the functional
modes. The timer inferred a clock gating check on an AND2 of one clock and
one enable in a test netlist, but none on the AO22, which is an OR of two ANDs
with a clock each, so ``set_clock_gating_check`` gives no check here
(runs/clk_mux_timing.rst). Two data checks on each enable pin take its place,
against the rising edge of its own clock pin for setup and the falling edge
for hold. A data check compares by default with the clock edge at or before
the launch. Two multicycle paths, for launches on the falling edge only, move
the setup to the next rising edge and the hold to the launching edge itself.
An enable launched on the rising edge keeps the default compare and fails
setup, because it changes while its clock is high. No check relates an enable
to the other link clock, and the script fails if one is reported. It also
fails if either pin lacks either check, if a check is against the wrong edge
or from another register, if the nets of the cell and of the enable registers
carry no parasitics, on an input or report line it cannot read, and on a
negative slack.

=======  ======  ============  ============  ========================================
Enable   Check   Slow (ps)     Fast (ps)     Edges
=======  ======  ============  ============  ========================================
lnk5     setup   +363.77       +416.98       falling launch, next rising edge at A1
lnk5     hold    +71.17        +33.24        falling launch, same falling edge at A1
lnk4     setup   +831.02       +885.90       falling launch, next rising edge at B1
lnk4     hold    +72.38        +33.58        falling launch, same falling edge at B1
=======  ======  ============  ============  ========================================

The setup slack is about half a period less the enable register's
clock-to-output delay and the setup uncertainty. The hold slack is about the
clock-to-output delay less the 8 ps uncertainty, because the enable register
and the clock pin share the trunk net.

While both checks are met, the output changes only on an edge of an enabled
clock. Every high pulse at ``u_clk_mux.u_mux/Y`` is then a whole high phase of
one link clock as timed through its own input, the fall arrival at Y less the
rise arrival. Every low pulse is a whole low phase of the running clock, or at
a switch the gap from the old clock's last fall to the new clock's first rise.
That gap holds at least one whole low phase of the new clock. The old
clock's last fall reaches the cell before the old enable falls (its hold
check), the new enable is launched on a later falling edge of the new clock,
once the synchronizer has seen the old enable low, and it settles before the
next rising edge (its setup check). The script takes the high phase of each
clock at Y from the late pair and from the early pair of arrivals and keeps
the shorter, and the low phase as the period less the longer high phase.

======  ==================  =================  ==================
Corner  Shortest high (ps)  Shortest low (ps)  Clock
======  ==================  =================  ==================
slow    502.9               494.3              lnk5_clk
fast    501.9               496.4              lnk5_clk
======  ==================  =================  ==================

Against half a lnk5_clk period (500 ps) the shortest low pulse is 5.7 ps
short at the slow corner and 3.6 ps at the fast corner. The link clock's own
low phase is that short at Y with no switch at all, because the falling edge
lags the rising edge through the input buffer, the trunk and the cell, and
the figures equal those at the link multiplexer in section Phases after the
tree. No limit is applied to them.

The figures come from ``make check-clk-mux`` in ``make signoff`` at commit
d507909, on the final layout of release 1.3 (``6_final.v`` and
``6_final.spef`` in ``build/cre/results``). The check
covers the real delays of the enable and clock paths at the cell under the
derates at both corners, which the zero-delay simulation does not have. It
leaves out the following.

* The crossing of each enable into the other clock domain, the order of the
  two enables at a switch and the traffic through it. The switch simulation
  covers them, with zero-delay cells.
* Metastability in the synchronizers, and the PHY's duty-cycle distortion of
  the link clocks, which are taken as 50% at the pins.
* Pulses after the scan multiplexer and the tree, which section Phases after
  the tree gives for steady clocks only.
* Both corners use the one SPEF of the layout, extracted at the flow's single
  RC corner.

Idle ratio
==========

The ratio compares the standard-cell power of two testbench runs in full at
1.0 ns, both recorded by the simulator on the RTL over a window of the run and
applied to the routed netlist by register name. The clock tree is included.
The SRAM power is stated apart and is not part of the ratio.

==========  ================  ======================  ==================================================
Load        Testbench run     Window                  Activity
==========  ================  ======================  ==================================================
Full load   ``workload``,     3,000 cycles, 1,422 to  256-byte reads over all 16 streams at 700 ns of
            seed 1            4,422 ns                read latency, completions split at random 64-byte
                                                      boundaries, the ingress busy in every cycle
                                                      (100.0%), ``rel_ready`` high and 99.8% release
                                                      throughput. Every root gate is enabled in the
                                                      whole window.
Idle        ``idle``,         2,000 cycles, 1,118 to  the link up, lnk5_clk, lnk4_clk and fab_clk
            seed 9            3,118 ns                running, nothing outstanding (STATUS reads 0
                                                      before the window), the completion inputs held
                                                      still, no request and the AHB-Lite bus idle.
                                                      Every root gate enable is low and no root-gated
                                                      branch gets a pulse.
==========  ================  ======================  ==================================================

``make measure-power`` gives the power of each run at the slow corner with
the layout's SPEF. Each clock branch is the part of the clock network that it
names: the trunk is the two link clock input buffers with the link and scan
multiplexers, the always-on branch is the tree between the scan multiplexer
and the root gates, each root gate's branch is the gate with the tree below
it, and each leaf gate's branch is the gate with the buffer behind it. The
385 leaf branches are one row of the table. The fab_clk tree and the scan_clk
input buffer are given apart. The tree columns hold the clock tree group of
the power report, and the script fails unless the branches add up to it
within 1%. The clocked columns hold the standard cells at the branch's sinks
with all their power. A leaf gate is a sink of the branch above it as well as
the head of its own, so its power is in both a clocked column and the leaf
row's tree column, and the clocked columns add up to the sequential group
plus the leaf gates (about 0.5 mW in the workload).

=======================  =====  ======  ========  ========  =========  =========
Branch                   Tree   Sinks   Tree,     Tree,     Clocked,   Clocked,
                         cells          workload  idle      workload   idle
                                        (mW)      (mW)      (mW)       (mW)
=======================  =====  ======  ========  ========  =========  =========
trunk and multiplexers   4      10      0.033     0.033     0.007      0.007
always-on                37     18      0.233     0.233     0.020      0.018
``u_gate_bank``          184    2,412   2.024     0.063     2.732      0.053
``u_gate_ing``           124    3,413   1.781     0.059     6.120      0.013
``u_gate_lst``           115    3,247   1.744     0.059     3.032      0.026
``u_gate_meta``          38     49      0.214     0.011     0.054      0.002
``u_gate_rel``           140    987     1.165     0.051     1.588      0.038
``u_gate_sb``            105    2,883   1.375     0.039     2.863      0.013
385 leaf gates           753    10,620  1.555     0.365     4.432      0.037
fab_clk tree             29     202     0.108     0.108     0.084      0.084
scan_clk input buffer    1      0       0.001     0.001     0.000      0.000
All branches             1,530  23,841  10.233    1.022     20.932     0.291
=======================  =====  ======  ========  ========  =========  =========

The sinks of ``u_gate_bank`` include the 16 data banks and those of
``u_gate_meta`` the two metadata SRAMs, whose power is in the macro figure.
The sinks of the always-on and root branches count their leaf gates, and the
leaf row's sinks are the 10,620 registers behind them. The leaf row's
figures are sums of 385 rounded figures, so the tree column adds up to
10.233 mW against the group's 10.296 mW in the workload and 1.022 mW against
0.971 mW in idle, where the script's own sum over the unrounded figures gives
10.297 and 0.972 mW.
The trunk's sinks are the multiplexer's own flops, five on each link clock.

=========================  ==============  ==============
Figure                     Workload (mW)   Idle (mW)
=========================  ==============  ==============
Sequential                 20.437          0.218
Combinational              19.795          0.344
Clock tree                 10.296          0.971
Standard cells             50.525          1.533
of which leakage           0.759           1.003
SRAMs, apart (estimate)    51.004          2.320
=========================  ==============  ==============

The idle standard-cell power is 3.0% of the workload's (1.533 of 50.525 mW),
against the limit of 15% (3.0% in release 1.2, 4.7% in release 1.1). In idle
the six root-gated branches get no pulse below their gates and draw 0.282 mW
together. The leaf gates and their buffers draw 0.365 mW. Of the gates, the 31 on the always-on
branch (the ingress input registers and the engine side of the registers) and
the 12 on clk_fab get a clock edge in every cycle while their slices stay
closed, and the others get none. The rest of the clock tree is the
always-on branch (0.233 mW), the fab_clk tree (0.108 mW) and the trunk
(0.033 mW), where the lnk4_clk input buffer and the multiplexer's lnk4_clk
flops keep running in full. Leakage depends on the state of each cell, which
the power tool weights by the recorded duty, so it differs between the runs.

The power figures are estimates. The combinational activity is propagated by
the power tool from the registers and inputs without glitches, the activity
comes from the RTL rather than the netlist, and the four lockup latches take
the propagated activity. The SRAM power and the load of the SRAM clock pins
come from the typical-only SRAM views. The ratio is measured in full at the
slow corner only.

Runs
====

==================================  ====================================  ==========
Command                             Result                                Time
==================================  ====================================  ==========
``make switch-sim``                 PASS, 52 switches, nothing lost,      122 s, four
                                    shortest pulse 0.501 ns               threads
``make measure-pulse``              PASS in both modes at both corners,   6 min 45 s,
                                    low phase in full 471.6 ps slow and   one thread
                                    484.4 ps fast, pulse-width slack
                                    +420.69 ps in full slow
``make measure-power``              PASS, idle ratio 3.0%                 6 min 58 s,
                                                                          one thread
``make check-clk-mux``              PASS at both corners, least gating    see below
                                    slack +33.24 ps (lnk5 hold, fast)
==================================  ====================================  ==========

The four phase sessions took 91 to 120 s each, and the time of
``make measure-power`` is that of its power session, after the activity runs.
The time of ``make check-clk-mux`` was not kept in this run. All four ran in
``make signoff`` at commit d507909, after its sign-off run with ``--record``
had given SIGNOFF PASS (runs/release_1_3.rst), and ``make measure`` ran its
five steps side by side on one thread each, all five passing. Each check was
seen to fail on a bad input, as the run record Rate switch and idle ratio
measurements lists.
