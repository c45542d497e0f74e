Measurements of the routed layout
=================================

The sign-off command does not measure four targets of the requirements: the
eng_clk insertion delay and skew, the utilization of the 1.6:1 outline, the
SLVT share and the idle power ratio. ``make measure`` measures them on the
routed layout with OpenROAD at the slow corner (SS, 0.63 V, 100 C, the 5%
derate of the constraints), one mode per session. The layout is
``$(RESULTS)/6_final.def`` with its netlist and ``6_final.spef``, and
``RESULTS`` is ``build/cre/results`` unless given. Each script prints one line
per figure that starts with PASS or FAIL, and exits 1 on a miss or on anything
that it cannot measure (a missing or empty file, no sink, a register without
activity). Logs are written to ``build/measure/``.

==========================  ===========================  ==========================================
Target                      Script                       Measured as
==========================  ===========================  ==========================================
eng_clk insertion <= 350    ``flow/measure_clock.tcl``,  latest rising-edge arrival, late derate,
ps, full and half           ``MODE=full`` and ``half``   over every register and SRAM clock pin
                                                         that eng_clk reaches, counted from the
                                                         west link clock pin
eng_clk skew <= 80 ps       the same                     latest late arrival less earliest early
                                                         arrival over the same sinks
Utilization 53%, 1.6:1      ``flow/measure_cells.tcl``   cells, taps and macros over the core, fill
                                                         and decap left out, within 2 points as in
                                                         the floorplan check; height over width
                                                         within 1%
SLVT <= 35% of cells        the same                     ``_SL`` cells over all logic cells; taps,
                                                         fill and decap left out
Idle <= 15% of workload     ``flow/measure_power.tcl``   standard-cell power of the idle run over
standard-cell power, full                                that of the workload run, clock tree
                                                         included, macros stated apart
==========================  ===========================  ==========================================

Clock arrivals
--------------

The clock script reads the constraints of the mode with the tree built, so
clocks are propagated. The timer traces eng_clk, a generated clock, from its
master's port: the arrival that it gives at a sink already holds the trunk,
the glitch-free multiplexer and the rest of the path from the west clock pin.
The script takes that arrival as the insertion delay, and it reads the timed
clock path of the latest sink (``report_checks -from`` the sink, with the
clock path expanded) and fails unless the path starts at the master's port
and reaches the sink at the same time. The skew is the latest late arrival
less the earliest early arrival, and both extremes must equal the network
latencies of ``report_clock_latency``, which the script also prints. It lists
the five latest and five earliest sinks, and the spread of the late arrivals
alone. Part of the skew is the 5% derate on the common path of the tree, which
the figure keeps.

The total of ``report_clock_latency`` is not the insertion delay. It adds the
generated clock's source latency (the master's arrival at the multiplexer
output, 58.0 to 69.5 ps in full) to sink arrivals that already hold it, so
the trunk and the multiplexer count twice. The script's earlier versions took
that total, and every insertion and skew figure before commit 0b535b7's
layout was read again here (runs/clock_measure.rst).

Activity
--------

The activity comes from the testbench's ``workload`` and ``idle`` runs on the
RTL, with the seeds of ``design.json``, in full mode. The simulator runs each
one twice. The whole run must end with ``BENCH PASS`` and gives the window,
which is the workload's steady window of 3,000 cycles (printed by a probe
module, 1,422 to 4,422 ns) and the idle run's ``idle_start_ns`` to
``idle_end_ns`` (2,000 ns). The second run records SAIF from the window's start
and stops at its end. The rule is in ``tools/measure.mk``.

The power script gives every register of the netlist the toggle count and
duty of its RTL register, which synthesis names after it. The flops have only
QN, so the duty is inverted. The kit cells and macros that the RTL instantiates
(the glitch-free multiplexer and its flops, both scan multiplexers, the six
root gates and the eighteen SRAMs) take the activity of their own output pins,
and the inputs take theirs. The clock ports toggle at their constraint
periods. The power tool propagates the rest through the logic and the clock
tree, without glitches. For each root gate the script reads back the activity
that the power tool uses at the gate's output and at every clock pin behind
it, and fails the run if they differ from the recorded output. A clock
gate without an RTL name (none yet) would take the clock's activity times its
enable's propagated duty, and a register without one (a lockup latch) the
propagated activity. Both are counted in the output.

Standard-cell power is the total less the macro and pad groups of
``report_power``, at the slow corner.

Results
-------

Two routed layouts were measured. The trial of the unstitched design
(``6_final`` with its SPEF, and its clock tree stage with placement
parasitics) was synthesized from the RTL of commit 96d0603, and its activity
was recorded on that RTL. The first full pass in ``build/cre/results``, with
the eight chains stitched and two lockup latches, was measured by ``make
measure`` with the activity of the RTL of commit bf5f5dc, whose 23,516
registers all found their activity. The two lockup latches took the
propagated activity.

==========================  =========  ============  ============  ============
Figure                      Target     Trial, clock  Trial,        First pass,
                                       tree stage    routed        routed
==========================  =========  ============  ============  ============
Insertion, full             <= 350 ps  591.0 ps      375.3 ps      403.4 ps
Insertion, half             <= 350 ps  588.5 ps      407.4 ps      434.7 ps
Skew, full                  <= 80 ps   200.0 ps      73.0 ps       78.8 ps
Skew, half                  <= 80 ps   198.6 ps      75.9 ps       81.7 ps
Late arrivals alone         none       115.5 ps      16.2 ps       25.2 ps
Utilization                 53 +- 2%   56.7%         55.1%         55.5%
Height over width           1.6        1.601         1.601         1.601
SLVT                        <= 35%     3.4%          3.9%          3.4%
Workload, standard cells    none       57.4 mW       55.05 mW      57.10 mW
Idle, standard cells        none       2.50 mW       2.80 mW       2.93 mW
Idle ratio                  <= 15%     4.4%          5.1%          5.1%
==========================  =========  ============  ============  ============

The insertion and skew figures of this table were taken before the fix that
runs/clock_measure.rst describes, so they count the source latency twice
(the trunk and the multiplexer, 26 to 82 ps) and the skew holds the difference
between its late and early values.

The power figures of the clock tree stage were taken with the current RTL's
activity, so 16 registers of the tag allocator (``stream_ok``), which that RTL
no longer has, were left to the propagation and the lines failed. The same
activity on the routed trial gave the same figures to 0.001 mW.

On the first pass the latest sinks are bank read data and ingress write data
registers (``u_bank_array.br_data[1404]``, 403.4 ps in full), and the earliest
is the lockup latch ``scan_lockup_3_0`` (324.5 ps). By that reading insertion
missed by 53 ps in full and 85 ps in half, where the source latency through
the lnk4_clk side of the multiplexer is 82 ps against 66 ps, and the skew
missed in half by 1.7 ps.
Utilization is 0.5 point outside the tolerance, 55.0% without the 10,950 taps.
In idle every root gate enable is low and the six gated trees show 0.000 pulses
per cycle. Idle standard-cell power is then 1.16 mW of sequential cells,
1.32 mW of clock tree and 0.45 mW of combinational cells, 0.90 mW of it
leakage. The macros take 51.0 mW in the workload and 2.3 mW in idle by their
Liberty views, apart from these figures.

Failures on bad input
---------------------

- Clock: a copy of the routed trial DEF without the leaf clock net
  ``clknet_leaf_12__025647_`` gave ``FAIL clocks: 58 register clock pins
  reached by no clock``. Both routed layouts fail insertion in both modes.
- Cells: ``SLVT_PCT=3`` gave ``FAIL slvt 3.9% ... limit 3%``, and a results
  folder without a DEF gave ``FAIL input``.
- Power: the current RTL's activity on the trial netlist failed both power
  lines and the ratio (16 registers without activity), and ``IDLE_PCT=4``
  with the matching activity gave ``FAIL idle ratio 5.1% ... limit 4%``.

Run times
---------

On the shared 15-core machine under a load of about 11, one thread each:
activity 10 to 12 s for both runs, cells 15 to 23 s, clock 3.7 to 5.5 minutes
a mode, power 14 to 20 minutes (loading and reading the constraints take
about 3 minutes, each activity propagation and power report about 5). ``make
measure`` runs the four side by side after the activity, and took 19 minutes
on the first pass and 20 on the trial.

Not checked
-----------

- Combinational activity is the power tool's propagation from the registers
  and inputs, without glitches, so the power figures are estimates. The SRAM
  figures are the kit's fakeram views.
- The clock tree stage figures use placement parasitics. Fall edges are not
  measured, since every eng_clk sink takes the rising edge.
- The constraints are read before the parasitics, so the port budgets that
  they derive from the mean clock arrival use no wire parasitics. No
  measurement here uses them.
- The inferred-gate path was run once only, by taking ``u_gate_meta`` as an
  inferred gate on the routed trial (the same figures).
- The skew keeps the derate on the common path of the tree (no clock
  reconvergence pessimism removal), so it is the conservative figure.
