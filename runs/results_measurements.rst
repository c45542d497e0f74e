Rate switch and idle ratio measurements
=======================================

The two results of the requirements were measured on a copy of the layout of
commit 5050216 built by ``make gds``, with ``RESULTS`` pointing at the copy:
``make switch-sim`` with the testbench of commit 28f8342, and ``make
measure-pulse`` and ``make measure-power`` with the scripts of commit 8566e8c.
The figures are in the cre Results. This record keeps what the runs decided.

Pulse-width checks dropped by exceptions
----------------------------------------

The first session of the phase script read the full-mode constraints and
asked the timer for its pulse-width checks, and the report was empty. A
session that applied the constraints one command at a time showed the checks
at a clock's sinks vanish with the first path exception that starts from
that clock. The last clock lost its checks at::

  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks eng_clk]

A netlist of one buffer and three sequential cells gives the same. Its five
checks fall to two after ``set_false_path -hold`` or ``set_max_delay`` from
the buffer's generated clock, a multicycle path leaves them, and
``unset_path_exceptions -from [all_clocks] -to [all_clocks]`` brings them
back. The exceptions between clocks change no clock arrival, so the script
takes them off before its pulse-width report and fails when a register clock
pin of eng_clk has no check.

=============================  ==============================  ==================================
Full mode, slow corner         Before                          After
=============================  ==============================  ==================================
Pulse-width checks reported    none                            47,056 (both phases, every clock)
eng_clk register pins checked  0 of 23,041                     23,041 of 23,041
Worst pulse-width slack        none                            +420.10 ps (54.90 ps required)
=============================  ==============================  ==================================

Low phase under 0.5 ns in full
------------------------------

Both full-mode sessions fail on the low phase::

  FAIL full slow eng_clk low phase 473.9 ps at 23041 register clock pins at u_ingress.data0[131]$_DFFE_PP_/CLK, limit 500.0 ps
    rise 283.2 / 241.2 ps and fall 309.3 / 256.1 ps after their edges (late / early) at u_ingress.data0[131]$_DFFE_PP_/CLK
  FAIL full fast eng_clk low phase 484.0 ps at 23041 register clock pins at u_ingress.cpl_q_tag[5]$_DFFE_PP_/CLK, limit 500.0 ps

The falling edge lags the rising edge by 5.7 ps at the link multiplexer
output, 12.0 ps after the scan multiplexer and 26.1 ps at the sinks at the
slow corner. The two phases of the 1.0 ns clock add up to 1.0 ns, so the low
phase falls below 0.5 ns by the lag. The simulation's shortest pulse,
0.501 ns with zero-delay cells, is a whole lnk5_clk phase, so the switching
logic itself meets the limit. No change was made to the design. The miss
stays in ``make measure-pulse``, and ``make measure`` fails with it.

Seen failing
------------

==================  ===================================================  ==================================
Check               Bad input                                            Result
==================  ===================================================  ==================================
phase script        ``PULSE_PS=990`` in half at the slow corner          FAIL on every low phase (968.5 to
                                                                         988.8 ps) and on the pulse-width
                                                                         check's shortest phase
phase script        a results folder without ``6_final.spef``            ``FAIL input``, exit 1 after 0 s
branch sum of the   a copy of the power script whose tree walk stops at  FAIL in both runs, the branches
power script        buffers                                              held 0.041 of 11.346 mW
rate-switch counts  a copy of the testbench that adds one beat to the    ``BENCH FAIL``, "8066 of 8067
                    beats due of read 100                                beats released"
==================  ===================================================  ==================================

Not checked
-----------

* ``make measure`` was not run as one command, because it starts five
  sessions side by side. Its steps were run one at a time.
* The testbench change was run on the routed netlist and on the RTL in the
  simulator, and the testbench was linted in Verilator. The sign-off command's
  testbench, mutant and coverage runs were not repeated.
* The power script's branch walk follows buffers and inverters only. The
  layout's clock trees hold buffers alone, and the branch sum is what would
  show a tree cell of another kind.
