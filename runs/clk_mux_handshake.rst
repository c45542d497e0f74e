Clock multiplexer as a handshake
================================

The multiplexer of release 1.4 let each half decide from its own
synchronized ``rate_sel`` and a two-cycle-old copy of the other half's
enable. When ``rate_sel`` went 0, 1, 0 within a switch, the lnk5 half still
saw the lnk4 enable low and raised its own enable again, while the lnk4 half
still saw ``rate_sel`` at 1 and the lnk5 enable low and raised its own. Both
enables were then high for 1.0 to 2.0 ns, and eng_clk was lnk5_clk OR
lnk4_clk. The bench's rate-switch run never changes ``rate_sel`` back within
a switch, so its pulse monitor never met the case.

``make mux-sim`` runs the multiplexer alone with the kit's cell models and
changes ``rate_sel`` and reverses it at 16 phases of lnk4_clk, 1.0 to 6.0 ns
later in steps of 125 ps, with single changes and random bursts besides. On
the multiplexer of release 1.4 (commit 7e3d979) it failed, and every failure
was a reversal or a burst:

::

   ERROR mux-sim time 1873.550 ns, phase 0.050 ns, 0 to 1 at 0.100 ns after a lnk4_clk edge, back after 4.000 ns: both link clocks enabled
   FIGURE mux-sim both enables high 662 times, first at 1873.550 ns
   FAIL mux-sim: 862 errors in 2856 scenarios, both enables high 662 times, 200 short clk_out phases, shortest 0.500 ns high and 0.050 ns low (limit 0.500 ns), longest switch 8.400 ns (T_sw 12.0 ns)

The fix makes the multiplexer a four-phase handshake in which only the lnk5
half synchronizes ``rate_sel`` and the lnk4 enable follows a grant that is
taken back only once it has been acknowledged (cre Specification, section
Rate switch). A change back within a switch then completes the handshake
before reversing it, which makes the switch longer: T_sw rises from 12 to
17 ns, and the engine reset that overlaps a change of ``rate_sel`` or
power-up from 44 to 49 ns. At commit ac52586 the same run passed:

::

   FIGURE mux-sim starts 4096, both enables high until 6.250 ns after the start, selected clock alone from 14.750 ns
   PASS mux-sim: 2856 scenarios, never both enables, shortest clk_out phase 0.500 ns high and 0.500 ns low (limit 0.500 ns), longest switch 14.850 ns, 4096 starts settled within 14.750 ns (T_sw 17.0 ns)

``make proof-clk-mux`` (commit 1283a59) proves the exclusion for any order of
the two clocks' edges and the changes of ``rate_sel``. Its first form left
``rate_sel`` free from a start anywhere and failed on the new multiplexer too:
stale bits in both synchronizers at the start let a grant be taken back on an
acknowledge of an earlier stale pulse of the lnk4 enable, and a change of
``rate_sel`` at the right moment then starts another. The proof now holds
``rate_sel`` through the start, as the integration notes require at power-up,
and passes. It fails on the multiplexer of release 1.4 at step 34.

========================================  ======================  =======================
Figure                                    Release 1.4             Handshake (ac52586)
========================================  ======================  =======================
``make mux-sim`` (seed 1)                 FAIL, both enables      PASS
                                          high 662 times
Shortest clk_out low phase in mux-sim     0.050 ns                0.500 ns
Longest switch after the last change      8.400 ns (measured),    14.850 ns (measured),
                                          T_sw 12 ns              T_sw 17 ns
Flops of the multiplexer                  10                      9
Cells of the multiplexer                  11 and two gates from   14
                                          its assigns
Synthesized cells, registers, area        77,674, 23,483,         77,765, 23,482,
                                          34,868.9 um2            34,873.0 um2
Placed timing, shift, lnk5_clk            not read                +40.4 ps (``u_grant/D``)
========================================  ======================  =======================

The release 1.4 column's synthesis figures come from the same synthesis with
the multiplexer of release 1.4 in place of the new one, which gives the
release's own 77,674 cell instances. The count rose by 91, of which the
multiplexer accounts for one, and the rest was not traced. In shift, where the link clocks keep their own periods
with 300 ps of uncertainty, the half-cycle paths from the lnk5 synchronizers
into the falling-edge grant and enable flops are the tightest of the link
clocks (+40.4 and +48.4 ps at placement, slow corner, ideal clocks).

On the synthesized netlist ``make switch-sim`` passed (52 switches, shortest
eng_clk pulse 0.501 ns), ``make reset-sim`` passed at 49.0 ns with eight
starts of the handshake flops, and ``make gate-sim`` and ``make gate-sim-rtl``
passed 12 of 12 runs. The sign-off checks design, bench, coverage and mutants
passed (mutants with one survivor in the root-gate wake logic, within the
bars), and crossings passed 12 of 12 on the floorplan's DEF through a copy of
the configuration that named it. The layout was taken through global
placement, where ``make check-floorplan``, ``make equiv`` and ``make early``
passed. Not run: the layout past placement, ``make check-clk-mux``, which
needs the routed layout and its SPEF, and every check of the routed layout.
