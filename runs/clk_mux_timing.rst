Enable timing of the glitch-free multiplexer
============================================

The two enables of ``u_clk_mux`` are registered on the falling edge of their
own link clocks and meet those clocks at the AO22 ``u_clk_mux.u_mux`` (A2
against A1 for lnk5_clk, B2 against B1 for lnk4_clk). The functional modes
hold both by case analysis, and the switch simulation runs without cell
delays, so no run had timed that each enable changes only while its own clock
is low at the cell. ``make check-clk-mux`` now does, on the final layout of
release 1.0, with the constraint set ``constraints/cre_switch.sdc`` and the
script ``flow/check_clk_mux.tcl``. The runs below were made at commit a29021f,
and the passing run again at commit 5739887, which changes a comment of the
set, with the same figures. The figures are in the cre Results, section
Enable timing at the multiplexer.

Constraint set
--------------

The set creates lnk5_clk (1.0 ns) and lnk4_clk (2.0 ns) at their ports
through the links set of the modes, propagates both through the multiplexer
with no case analysis on its selects or enables, and takes the functional
modes' uncertainty (30 and 60 ps setup, 8 ps hold), the boundary set with its
5% derates and the asynchronous set with its crossing bounds. Every check at
the cell is a check of one enable against its own clock. The set is read only
by this check, and the make include keeps it out of the layout stages' keys.

No gating check from the timer
------------------------------

``set_clock_gating_check -high`` on the cell gave no check at all. A test
netlist with the two link clock buffers, the two enable registers, the AO22
and one register clocked from its output showed the cause. With an AND2x2 in
place of the AO22, fed by one clock and one enable, the timer inferred both
checks (setup +418.69 ps, hold +66.25 ps at the slow corner without
parasitics). With the AO22 it inferred none. The AO22 is an OR of two ANDs,
each with a clock of its own, not the plain AND or OR of one clock and one
enable that the AND2 is. The AND2 also lost its checks when nothing clocked
from its output followed it, so the timer looks for gating only in the clock
network. The timer's source was not read, and the cause rests on these
cases.

The set therefore places two data checks on each enable pin, setup from the
rising edge of the clock pin and hold from its falling edge. On the test
netlist the data checks at first compared the falling launch at 500 ps with
the rising edge at 0 ps (setup -581.70 ps) and held it against the falling
edge a period before its launch (+1,067.74 ps), because a data check compares
with the clock edge at or before the launch. ``set_multicycle_path -setup 1``
moves the setup to the rising edge at 1,000 ps and ``-hold -1`` the hold to
the launching edge. Applied to every launch, the same two exceptions also let
a rising-edge enable pass (setup +931.90 ps, hold +564.95 ps), so they are
given with ``-fall_from`` the enable's own clock only. A rising launch keeps
the default compare against its own edge, and fails.

The timer warns at read that each enable pin "is not a valid endpoint" for
the multicycle paths (STA-1551, four lines), and it applies them all the
same. The reports give the setup of each falling launch against the next
rising edge and the hold against the same falling edge. The script fails if a
setup is not against the first rising edge at or after the launch, or the
hold of a falling launch not against that same edge, so a dropped exception
cannot pass.

Results
-------

The check passes at both corners on the final layout. The least slack is the
hold, about the enable register's clock-to-output delay less the uncertainty,
since the register and the clock pin share the trunk net. From the slow
session::

  FIGURE slow en5 gating setup slack 362.84 ps at u_clk_mux.u_mux/A2 against A1
    launched by u_clk_mux.u_en5 at the lnk5_clk fall edge 500.00 ps (clock pin 547.08 ps, A2 652.22 ps), against the lnk5_clk rise edge 1000.00 ps (A1 1039.20 ps), required 1015.06 ps
  FIGURE slow en5 gating hold slack 71.89 ps at u_clk_mux.u_mux/A2 against A1
    launched by u_clk_mux.u_en5 at the lnk5_clk fall edge 1500.00 ps (clock pin 1539.23 ps, A2 1621.11 ps), against the lnk5_clk fall edge 1500.00 ps (A1 1547.08 ps), required 1549.23 ps

The shortest pulses at the cell's output, 503.2 ps high and 494.0 ps low at
the slow corner (502.3 and 496.0 ps fast), equal the link multiplexer's
phases that ``make measure-pulse`` gives in full. The low phase lies under
500 ps with no switch, from the falling edge lagging the rising edge through
the input buffer, the trunk and the cell.

Seen failing
------------

``tests/cases/clk_mux_rising_enables.sed`` turns both enable registers into
rising-edge registers (DFFHQNx1). A copy of ``6_final.v`` edited by it in the
build folder was run through the same target with ``NETLIST`` set to it::

  FAIL clk-mux slow: negative gating slack: en5 setup -124.78 ps, en4 setup -156.76 ps; the pulse figures above then bound no switch
  FAIL clk-mux fast: negative gating slack: en5 setup -79.26 ps, en4 setup -109.77 ps; the pulse figures above then bound no switch

Each rising launch reaches the enable pin about 100 ps after the edge that
launched it reaches the clock pin, while the clock is high.

==========  ==========================  ============  ============
Enable      Check                       Final layout  Rising-edge
                                        (ps)          enables (ps)
==========  ==========================  ============  ============
lnk5        setup, slow                 +362.84       -124.78
lnk5        hold, slow                  +71.89        +1,570.80
lnk4        setup, slow                 +831.02       -156.76
lnk4        hold, slow                  +72.31        +3,071.45
lnk5        setup, fast                 +416.10       -79.26
lnk5        hold, fast                  +33.96        +1,530.96
lnk4        setup, fast                 +885.80       -109.77
lnk4        hold, fast                  +33.59        +3,030.78
==========  ==========================  ============  ============

=========================================  ==================================================
Bad input                                  Result of ``make check-clk-mux``
=========================================  ==================================================
rising-edge enable registers               FAIL at both corners on the setup slacks above,
                                           exit 2
``CLK_MUX_SPEF`` naming a missing file     FAIL input (the SPEF is missing or empty) at both
                                           corners, exit 2 after 2 s
empty netlist (``NETLIST`` set to an       FAIL input (the netlist is missing or empty) at
empty file)                                both corners, exit 2 after 2 s
netlist cut off after 2 MB, slow corner    FAIL input (netlist not read, STA-0171 syntax
only (``make check-clk-mux-slow``)         error), exit 2
=========================================  ==================================================

A first version of the script took its reports through
``with_output_to_variable``, which runs its body with the errors caught and
without the caller's variables. The report came back empty, and the session
on the final layout failed with "the timer reports no gating setup check",
a false failure. The script now redirects each report itself and fails on
the command's own error.

Not checked
-----------

* The hold of a rising launch is compared with the falling edge one and a
  half periods before it, not the one that ends the high phase it starts in.
  Both rising-edge registers of the test case still fail setup against their
  own edges, as the table shows, but their hold figures mean nothing.
* The pulses at the cell's output are taken from the timer's clock paths
  through A1 and B1 (its path iterator and the text of each path's tag). The
  script fails if it finds no such path.
* The typical corner was not run, and the sign-off command does not read this
  constraint set. ``make signoff`` does not run the target yet.
