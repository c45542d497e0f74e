===========
cre Results
===========

The requirements ask for two results beyond sign-off. The first is a
simulation of 50 switches from full to half and back with reads outstanding,
which must lose no completion and produce no eng_clk pulse shorter than half
a lnk5_clk period (0.5 ns). The second is the measured ratio of the idle to
the full-load standard-cell power in full, which must be at most 15%.

Every figure below was taken on the layout of commit 5050216 built by
``make gds`` (``6_final.def``, ``.odb``, ``.v``, ``.spef`` and ``.sdc``), with
the testbench of commit 28f8342 and the measurement scripts of commit
8566e8c. Each table names the make target that gives its figures. The
targets read the layout from ``RESULTS`` (``NETLIST`` for ``switch-sim``),
which is ``build/cre/results`` unless given.

Rate switch
===========

The glitch-free multiplexer ``u_clk_mux`` changes eng_clk between lnk5_clk
and lnk4_clk only on a change of the synchronized ``rate_sel``, while the
engine is paused (cre Specification, section Rate switch). The old clock's
enable falls on its falling edge and the new one rises on the new clock's
falling edge after the old one is seen low, so each high phase of eng_clk is
a whole high phase of one link clock. The result is shown in two parts. The
simulation runs the routed netlist through the switches with zero-delay cells,
so it shows the multiplexer's logic and the traffic, and the timer gives the
phases of eng_clk after the multiplexer and the tree, which the simulation
cannot show.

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
eng_clk pulses             24,714           shortest high 0.501 ns, shortest low 0.501 ns,
                                            longest low 5.962 ns (the switch itself)
=========================  ===============  ====================================================

The run passes (``BENCH PASS`` and ``PASS switch-sim``). It took 42 s on two
threads. The shortest pulse is a whole phase of lnk5_clk at 1.002 ns, and the
longest low phase is within the 12 ns of T_sw. With zero-delay cells a pulse
at the multiplexer output lasts from one link clock edge or enable change to
the next, so 0.501 ns is the width that the switching logic allows. Cell
delays, and any difference between the rising and the falling delay, are not
in this figure.

Phases after the tree
---------------------

``make measure-pulse`` reads the routed layout with its SPEF in each
functional mode at the slow and the fast corner, one corner per session, with
the mode's constraints and the clock tree propagated. For every register and
SRAM clock pin that eng_clk reaches (23,041 registers and 18 SRAMs) it takes
the rise and fall arrivals, late and early, and computes the high phase as the
fall arrival less the rise arrival and the low phase as the period less the
high phase, for the late pair and the early pair. The table gives the
shortest of each over the pins, and the same at the outputs of the two
multiplexers. Both edges travel the same path to a pin, so the derate is taken
on both alike. The limit is 0.5 ns for each phase in both modes.

=====  ======  =====================  ==========  =========
Mode   Corner  Place                  High (ps)   Low (ps)
=====  ======  =====================  ==========  =========
full   slow    link multiplexer       503.0       494.2
full   slow    scan multiplexer       503.0       488.1
full   slow    register clock pins    503.6       473.9
full   slow    SRAM clock pins        507.5       476.8
full   fast    link multiplexer       502.0       496.3
full   fast    scan multiplexer       501.4       493.0
full   fast    register clock pins    502.4       484.0
full   fast    SRAM clock pins        502.7       484.8
half   slow    link multiplexer       1,004.7     988.8
half   slow    scan multiplexer       1,004.8     982.6
half   slow    register clock pins    1,005.3     968.5
half   slow    SRAM clock pins        1,009.3     971.3
half   fast    link multiplexer       1,004.1     991.1
half   fast    scan multiplexer       1,003.5     987.9
half   fast    register clock pins    1,004.5     978.9
half   fast    SRAM clock pins        1,004.7     979.7
=====  ======  =====================  ==========  =========

The SRAM rows rest on the typical-only SRAM views, whose clock pin
capacitance loads the last buffer, so they are estimates.

The timer's own pulse-width check on the same pins gives the figures below.
The SRAM views have no pulse-width limit, so the SRAM clock pins get their
minimum-period check instead (157 ps in the views).

=====  ======  =======================  ==================  ======================
Mode   Corner  Pulse-width slack (ps)   Shortest phase of   SRAM minimum-period
               against the library      the check (ps)      slack (ps), estimate
=====  ======  =======================  ==================  ======================
full   slow    +420.10                  473.90              +843.00
full   fast    +453.76                  484.03              +843.00
half   slow    +914.67                  968.47              +1,843.00
half   fast    +948.61                  978.89              +1,843.00
=====  ======  =======================  ==================  ======================

In half every phase is at least 968 ps. In full the low phase misses the
0.5 ns limit at every place measured. At the worst register pin at the slow
corner the rising edge arrives 283.2 ps after its clock edge and the falling
edge 309.3 ps after its own, so the fall lags by 26.1 ps and the low phase is
that much under half the period. The lag builds up along the path: 5.7 ps at
the link multiplexer output (the modelled driver of the pin, the input buffer,
the trunk and the multiplexer cell), 12.0 ps after the scan multiplexer and
26.1 ps at the sinks after the root gates and the distribution tree. At the
fast corner it is 15.9 ps at the sinks. A 1.0 ns clock has a high and a low
phase that add up to 1.0 ns at every pin, so each is 0.5 ns only where the
rising and the falling delay of the whole path are equal. The switching logic
meets the limit, and the duty-cycle distortion of the path misses it in full
by 26.1 ps at the slow corner. ``make measure-pulse`` and therefore
``make measure`` fail on the full-mode sessions for this reason.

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
  delays, so a pulse at a switch under real delays is seen by neither. The
  enables change while their clocks are low, which should keep each pulse a
  whole link clock phase under delays too, but no run shows it.
* Pulses at the root gates' own clock pins are not reported.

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
                                                      Every root gate enable is low and no gated
                                                      branch gets a pulse.
==========  ================  ======================  ==================================================

``make measure-power`` gives the power of each run at the slow corner with
the layout's SPEF. Each clock branch is the part of the clock network that it
names: the trunk is the two link clock input buffers with the link and scan
multiplexers, the always-on branch is the tree between the scan multiplexer
and the root gates, and each root gate's branch is the gate with the tree
below it. The fab_clk tree and the scan_clk input buffer are given apart. The
tree columns hold the clock tree group of the power report, and the script
fails unless the branches add up to it within 1%. The clocked columns hold the
standard cells at the branch's sinks (registers and latches) with all their
power, and they add up to the sequential group.

=======================  =====  ======  ========  ========  =========  =========
Branch                   Tree   Sinks   Tree,     Tree,     Clocked,   Clocked,
                         cells          workload  idle      workload   idle
                                        (mW)      (mW)      (mW)       (mW)
=======================  =====  ======  ========  ========  =========  =========
trunk and multiplexers   4      10      0.032     0.032     0.007      0.007
always-on                46     903     0.576     0.576     1.200      0.866
``u_gate_bank``          186    6,663   3.676     0.106     6.570      0.028
``u_gate_ing``           72     3,506   1.550     0.042     6.383      0.013
``u_gate_lst``           100    4,347   1.938     0.057     4.069      0.017
``u_gate_meta``          18     267     0.213     0.008     0.258      0.001
``u_gate_rel``           97     4,463   1.973     0.056     5.477      0.030
``u_gate_sb``            57     2,910   1.255     0.033     2.884      0.013
fab_clk tree             19     479     0.132     0.132     0.186      0.186
scan_clk input buffer    1      0       0.001     0.001     0.000      0.000
All branches             600    23,548  11.346    1.043     27.034     1.161
=======================  =====  ======  ========  ========  =========  =========

The sinks of ``u_gate_bank`` include the 16 data banks and those of
``u_gate_meta`` the two metadata SRAMs, whose power is in the macro figure.
The trunk's sinks are the multiplexer's own flops, five on each link clock.

=========================  ==============  ==============
Figure                     Workload (mW)   Idle (mW)
=========================  ==============  ==============
Sequential                 27.034          1.160
Combinational              17.372          0.353
Clock tree                 11.346          1.042
Standard cells             55.747          2.555
of which leakage           0.521           0.752
SRAMs, apart (estimate)    51.006          2.320
=========================  ==============  ==============

The idle standard-cell power is 4.6% of the workload's (2.555 of 55.747 mW),
against the limit of 15%. In idle the gated branches keep only the leakage of
their closed trees (0.302 mW together), and the rest of the clock tree is the
always-on branch (0.576 mW), the fab_clk tree (0.132 mW) and the trunk
(0.032 mW), where the lnk4_clk input buffer and the multiplexer's lnk4_clk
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
``make switch-sim``                 PASS, 52 switches, nothing lost,      42 s, two
                                    shortest pulse 0.501 ns               threads
``make measure-pulse``              FAIL in full (low phase 473.9 ps      9 min 7 s,
                                    slow, 484.0 ps fast), PASS in half    one thread
``make measure-power``              PASS, idle ratio 4.6%                 9 min 45 s,
                                                                          two threads
==================================  ====================================  ==========

The measurement sessions took 128 to 148 s each. ``make measure`` as one
command, which starts its five steps side by side, was not run on this
layout. Each check was also seen to fail on a bad input, as the run record
Rate switch and idle ratio measurements lists.
