Netlist simulations
===================

Three make targets simulate a netlist with the kit's cell models and the
project's SRAM models, in four states from x, with specify blocks off (zero
delay). Each prints one line that starts with PASS or FAIL and fails on a
missing netlist or chain file, a compile error, a time-out or a run without
its summary line. ``NETLIST=`` on the command line picks the netlist, and
``CHAINS=`` the chain file of the scan stitch. Results and logs are written to
``build/sim/``.

==============  ==================================================================
Target          Check
==============  ==================================================================
``scan-sim``    shift through every chain in shift mode at scan_clk 10 ns; each
                ``scan_out`` must give back the pattern of its ``scan_in`` after
                the chain file's length with its polarity (one inversion a flop),
                and every flop named in the file must hold the bit of its place
                after each of the last 16 edges
``reset-sim``   both resets at their minimum lengths from x, with every clock
                running in full mode; the control outputs must be known in every
                cycle of the 400 after the engine reset ends (``rel_tag``,
                ``rel_stream`` and ``rel_last`` only with ``rel_valid``)
``switch-sim``  the bench's ``rateswitch`` run on the netlist with a monitor on
                the outputs of ``u_clk_mux.u_mux`` and ``u_scan_mux_eng.u_mux``
                that fails on any pulse under 0.5 ns
==============  ==================================================================

The kit has models for the regular threshold cells only, so the low and
super-low threshold cells are run-time copies under their own names, with the
same functions. The scan pattern is 0011 repeated over the longest chain, a
marker that names the chain, then a pseudo-random tail, so that the length and
polarity at the port are unique and a flop in the wrong place shows.

Netlists and inputs
-------------------

The default inputs (``6_final.v`` and ``scan_chains.txt`` in
``build/cre/results/``) did not exist yet, so the runs used netlists written
from trial layouts:

=================  =============================================================
Name               Netlist
=================  =============================================================
synthesized        ``build/cre/synth/cre.v`` at 192 tags, plain flops
clock tree stage   the trial layout after the clock tree, scan flops whose scan
                   input still repeats the data input, tied scan outputs
routed             the trial layout's ``6_final.v``, routed, scan not stitched
stitched           a globally placed layout stitched by the flow's scan stitch,
                   with its chain file: eight chains of 2,941 and 2,942 flops,
                   two of which cross to the fab_clk tree through a lockup latch
``scan_tiny.v``    hand-written, eight chains of 2 to 4 flops with a root gate,
                   a leaf buffer, a lockup latch between the trees, a buffer in
                   one link and cells of all three thresholds
=================  =============================================================

Results
-------

All runs on four threads.

===========  ==========================  =======================================  ======
Target       Netlist                     Result                                   Time
===========  ==========================  =======================================  ======
scan-sim     stitched                    PASS, 8 chains, 23,531 flops, every      13 s
                                         length and polarity as the file, every
                                         flop in its place
scan-sim     ``scan_tiny.v``             PASS, 8 chains, 25 flops                 1 s
reset-sim    synthesized                 FAIL, ``rel_sop``, ``rel_eop``,          1 s
                                         ``rel_err`` unknown
reset-sim    clock tree stage            FAIL, the same three                     4 s
reset-sim    routed                      FAIL, the same three                     8 s
switch-sim   synthesized                 PASS, 52 switches, shortest pulse        23 s
                                         0.501 ns high and low
switch-sim   clock tree stage            PASS, the same figures                   31 s
switch-sim   clock tree stage, seed 3    PASS, 52 switches, 0.501 ns              34 s
switch-sim   routed                      PASS, the same figures as synthesized    32 s
===========  ==========================  =======================================  ======

Rate switch
-----------

The bench switches twice from idle and 50 times with reads outstanding, and
its reference model found no lost or duplicated completion (4,338 reads
released on the synthesized netlist). The monitor counted 52 switches at the
multiplexer, as many as the bench made. lnk5_clk runs at 1.002 ns against
lnk4_clk at 2.0 ns, so their phase drifts by 4 ps every lnk4_clk cycle and
passes through a whole lnk4_clk period about 16 times in the 16.7 us of the
run. The
switches fell in all ten tenths of the lnk5_clk period.

::

  FIGURE switches_at_mux 52 (26 to half, 26 to full)
  FIGURE eng_clk pulses 24714, shortest high 0.501 ns, shortest low 0.501 ns, longest low 5.962 ns

With zero-delay cells a pulse at the multiplexer output lasts exactly from
one link clock edge or enable change to the next, so the figure is the width
that the switching logic allows. The enables change after their clock edge,
as the flop models order them, and a glitch appears as a pulse of 0 ns. The
0.501 ns is a whole high or low phase of lnk5_clk at 1.002 ns, and the
longest low phase, 5.96 ns, is the switch itself, within the 12 ns of T_sw
in the cre Specification, section Rate switch. Cell delays, and any
difference between rising and falling delays, are not modelled. Pulse widths
at the clock pins under delay are left to sign-off timing.

Reset
-----

``rel_sop``, ``rel_eop`` and ``rel_err`` are unknown in all 400 samples on
both netlists, while ``rel_valid`` stays 0. They are loaded only with a
release beat and have no reset, which the cre Interface Specification,
section Release format, allows because it defines them per beat. The check
takes them as control outputs, so it stays failed until these three registers
are reset or the check is changed to read them only with ``rel_valid``. Every
other output was known in every sample, 98 of 100 requests offered on all 16
streams were taken, and ID read 0xC0.

Seen failing
------------

Each check was run once on a bad input:

==========  =====================================================  ====================================
Target      Bad input                                              Result
==========  =====================================================  ====================================
scan-sim    ``scan_tiny_chains_short.txt``, chain 4 one flop       FAIL, chain 4 seen 3 long against 2
            short
scan-sim    ``scan_tiny_broken.v``, one link of chain 6 skips a    FAIL, chain 6 seen 3 long against 4
            flop
scan-sim    ``scan_tiny_chains_swapped.txt``, two flops of chain   FAIL, 16 misses of flops in place,
            6 swapped                                              every port right
scan-sim    a missing chain file, a master that is no scan flop,   FAIL with the reason
            an instance that the netlist lacks
reset-sim   engine reset of 8 ns (``RESET_ENG_NS=8``), less than   FAIL, also ``req_ready``, ``req_tag``,
            the 12 ns of the multiplexer's start                   ``rel_valid``, ``pause_ack`` unknown
reset-sim   no fabric reset (``RESET_FAB_EDGES=0``)                FAIL, also ``req_ready``, ``req_tag``,
                                                                   ``rel_valid`` unknown
switch-sim  synthesized netlist with both enables of the           FAIL, 52 pulses of 0 ns at both
            multiplexer on the rising edge                         outputs, while the bench passed
            (``clk_mux_rising_enables.sed``)
==========  =====================================================  ====================================

The last input was made with
``sed -f tests/cases/clk_mux_rising_enables.sed build/cre/synth/cre.v``. An
engine reset of 14 to 32 ns still gave only the three outputs above.

Not checked
-----------

* No netlist that is both stitched and routed existed, so ``scan-sim`` has not
  run on one, nor the other two targets on a stitched netlist.
* The runs rely on the simulator evaluating a zero-delay clock tree before any
  flop output changes. That was seen on a flop behind a clock gate and twenty
  buffers, and the rate-switch run passes on the clock tree netlist. Chain 1
  of ``scan_tiny.v`` clocks its second half one buffer later, so that a
  simulator without that order would lose a bit there, but no such simulator
  was run.
* The reset check runs in full mode only, from one start. The monitor starts
  once the multiplexer has settled on one clock, so the power-up start of
  eng_clk is not measured.
