Release 1.5
===========

Release 1.5 mends seven defects of release 1.4's RTL at the ports and clock
crossings and lays the design out once again. Each defect has a test that
failed on the RTL of release 1.4 and passes on this release:

=====================================  ========================================  ===========================================
Defect                                 Mend                                      Test, and what it gave on release 1.4
=====================================  ========================================  ===========================================
``req_ready`` one cycle late for the   the stream and tag limit terms of         idle and resets runs: "taken 2 cycles after
first request after idle, or after an  ``req_ready`` run on the always-on        it was first offered, expected 1" (7 times
engine reset and its configuration     branch                                    in idle, once in resets)
a first completion cut by a new        the started bit is set at a completion's  errors run, three cuts of first completions
``cpl_sop`` and sent again was         closing beat (``cpl_eop`` or the last     sent again: released with ``rel_err``, STATUS
malformed                              beat by Length), and a hand-out of the    one tag retired
                                       open completion's tag disarms it
one stream of 128-byte reads at        the tag allocator hands out the lowest    unaligned run at 20, 150 and 300 cycles:
offset 8 at 87 to 91%                  free tag of the next t[3:0] class in      fails at 20 and 150
                                       rotation
64-byte reads below 50 per 100 cycles  a read of 64 bytes or less is followed    unaligned run, one and sixteen streams at
on sixteen streams                     by no request in the next cycle           20, 150 and 300 cycles: fails at 300
a reserved Completion Status was       taken as Unsupported Request, 010 stays   errors run, each reserved value on a first
malformed                              malformed                                 or last completion: CNT_MALFORMED counted
                                                                                 and STATUS showed retired tags
a fabric reset started a               no round starts during a fabric reset or  ``make regs-sim``: 6,750 of 8,704 cases fail
configuration round inside the reset   in the nine ``fab_clk`` cycles after it
``rate_sel`` changed back within a     a four-phase handshake between the two    ``make mux-sim``: 862 errors in 2,856
switch enabled both link clocks        link clock sides, T_sw 17 ns              scenarios, both enables high 662 times,
                                                                                 shortest low phase 50 ps;
                                                                                 ``make proof-clk-mux`` fails at step 34
=====================================  ========================================  ===========================================

The run records of the multiplexer (Clock multiplexer handshake) and of the
tree (Engine clock tree of release 1.5) give those two parts in detail. Of the
64-byte mend, two other mends were measured first and not kept: a release
copy write queue of eight entries with its own threshold (41.1 per 100 cycles
on sixteen streams at 300 cycles) and release copy reads that wait while its
queue holds three or more (42.4); the cause was a swing of hand-outs with a
period of about twice the latency, which the spacing removes. The changed plan
was read against the requirements in one independent pass (design review rows
R27 to R32); its rows R27 and R28 changed the RTL again, the hold-off from
seven to nine cycles and the ingress's close of an open completion, and both
have their cases in the tests above.

Layout
------

On every placement of the new RTL the tree builder's own tree spread 38 to
55 ps at the clock tree stage, against 27.7 ps on release 1.4's, which the
release 1.4 check (30 ps) stopped. The skew now rests on the clock balance
after routing, as in release 1.3, and the stage check fails above 45 ps (run
record Engine clock tree of release 1.5). No other flow setting changed. The
final layout is ``make gds THREADS=8`` at commit 6335da3's RTL with the stage
check of commit f2ae06b.

Record
------

``make signoff THREADS=8`` at commit 984adef ran the whole sign-off run with
``--record`` in 56 minutes and then every project check::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  crossings    12 of 12 items passed, 406 s
   PASS  bench        18 of 18 items passed, 549 s
   PASS  slack        54 of 54 items passed, 866 s
   PASS  power        5 of 5 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 2074 s
   PASS  routing      5 of 5 items passed, 2221 s
   PASS  clocks       21 of 21 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 2801 s
   PASS  mutants      2 of 2 items passed, 2931 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       61 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not shown passed too. Some of its items::

   setup/full/SS 0.024791 ns (at least 0), u_bank_array.g_bank[2].buf_valid1$_DFF_P_/QN to u_release.g_plan[4].u_plan.g_slice[0].q_reg[0]$_DFF_P_/D
   output_setup/full/SS 0.19029 ns (at least 0), u_meta_store.queue_full$_DFF_P_/QN to req_ready
   hold/full/FF 0.007096 ns (at least 0), u_bank_array.g_bank[5].u_buf0.g_slice[4].q_reg[14]$_DFF_P_/QN to u_bank_array.g_bank[5].u_ram.u_ram/wd_in[122]
   setup/shift/SS 0.034518 ns (at least 0), u_clk_mux.u_en4_b/QN to u_clk_mux.u_grant/D
   drop/VDD 0.88929 % (at most 2.5), 6.22 mV at u_meta_store.u_meta_ing.u_ram (21.298, 173.472)
   drop/VSS 0.82114 % (at most 2.5), 5.75 mV at u_meta_store.u_meta_ing.u_ram (21.298, 173.088)
   opens 0 of 100650 signal nets open
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lines 100 % (at least 90), 793 of 793 covered
   branches 100 % (at least 90), 341 of 341 covered

The project checks then passed (``8 passed, 0 failed``)::

   PASS scan-sim: 8 chains, 23493 flops, longest 2937, every chain seen at its port with the file's length and polarity, every flop in its place
   PASS reset-sim: no control output unknown in 400 eng_clk and 177 fab_clk cycles after resets of 49.0 ns and 3 fab_clk edges
   PASS switch-sim: 52 switches at the mux (bench 52), shortest eng_clk pulse 0.501 ns high, 0.501 ns low, limit 0.500 ns, bench errors 0, monitor errors 0
   PASS gate-sim: 12 of 12 runs, 401 idle periods, bound 6 cycles, longest close ing 3 sb 3 lst 4 bank 4 rel 4 meta 3
   PASS clk-mux slow: gating checks of en5 (setup 370.44, hold 65.69 ps) and en4 (setup 834.12, hold 70.42 ps) met against their own clock pins
   PASS clk-mux fast: gating checks of en5 (setup 419.91, hold 30.58 ps) and en4 (setup 887.88, hold 32.48 ps) met against their own clock pins
   PASS full skew 77.5 ps over 23032 sinks (18 sram), limit 80 ps
   PASS half skew 75.8 ps over 23032 sinks (18 sram), limit 80 ps
   PASS idle ratio 2.8% of the workload's standard-cell power (1.406 of 49.975 mW, clock tree included), limit 15%
   PASS slvt 2.6% of 97834 standard cells (R 91972, L 3354, SL 2508)

The survivor of the draw in ``cre_regs`` (bit 1 of the hold-off count stuck
at 0 in the launch term) fails ``make regs-sim`` in 30 of 8,704 cases
(``tests/cases/regs_after_reset_bit1_stuck.sed``); the other survivor is
release 1.4's, which ``make gate-sim-rtl`` catches.

Figures that moved
------------------

=================================================  ============  ============
Figure                                             Release 1.4   Release 1.5
=================================================  ============  ============
Setup, full, SS                                    +62.8 ps      +24.8 ps
Setup, half, SS                                    +332.6 ps     +304.5 ps
Setup, shift, SS                                   +62.6 ps      +34.5 ps
Setup, shift, FF                                   +133.8 ps     +117.8 ps
Setup, half, FF                                    +403.8 ps     +387.8 ps
Hold, shift, SS                                    +31.1 ps      +23.1 ps
Synthesized cells                                  77,674        77,952
Routed cells                                       99,045        97,834
Buffers of the balance after routing, hold         0, 0          37, 229
buffers
Workload power, standard cells                     51.275 mW     49.975 mW
Idle power, ratio                                  1.766 mW,     1.406 mW,
                                                   3.4%          2.8%
SLVT share                                         4.6%          2.6%
Mutants caught, all                                30 of 30      29 of 30
=================================================  ============  ============

* Setup in full at the slow corner: the worst path starts at a bank's write
  buffer valid flop, an ungated register of the bank branch, whose leaf the
  balance after routing delays by a buffer, and ends in the release's plan
  registers. Release 1.4's worst path was ``rel_ready`` to the skid count.
* Setup in half and in shift: the worst paths are now the clock
  multiplexer's own half-cycle paths into ``u_grant`` (``u_en4_b`` to
  ``u_grant``), which the handshake added.
* Hold in shift at the slow corner follows the balance buffers on scan paths.
* Cells: the ingress's close logic, the allocator's class rotation and the
  multiplexer's handshake add about 280 synthesized cells. The routed count
  falls, because the tree and its repair on this placement need fewer hold
  buffers at the clock tree stage.
* Power and SLVT: the repair of this placement uses fewer SLVT cells (2.6%
  of the cells against 4.6%). The fall of the workload and idle power was
  not traced further.
* Mutants: the draw is new, since the RTL changed, and its one new survivor
  is caught by ``make regs-sim``.

Not run or not checked
----------------------

* The bench's rate-switch run never changes ``rate_sel`` back within a
  switch; ``make mux-sim`` and ``make proof-clk-mux`` cover that case, the
  first with zero-delay cells.
* ``make regs-sim`` runs on zero-delay RTL and does not reach an acknowledge
  that falls exactly on a ``fab_clk`` edge; the ninth cycle of the hold-off
  rests on the specification's derivation.
* The stage check at 45 ps was seen to fail once (54.9 ps, run record Engine
  clock tree of release 1.5); no other tree above it was built.

Views
-----

``make views THREADS=8`` on the same layout wrote every view, read each back
and compared the models' port timing with the flat layout::

   PASS cre_full_ss: 46 figures within 2 ps of the flat layout
   PASS cre_full_ff: 46 figures within 2 ps of the flat layout
   PASS cre_half_ss: 46 figures within 2 ps of the flat layout
   PASS cre_half_ff: 46 figures within 2 ps of the flat layout
   PASS cre_shift_ss: 20 figures within 2 ps of the flat layout
   PASS cre_shift_ff: 20 figures within 2 ps of the flat layout
   FAIL cre_full_ss: 1 of 46 figures differ from the flat layout by more than 2 ps   (the bad model, as it must)
   views: every file written and every check passed after 345 s

The largest difference is 1.0 ps (``scan_en`` setup in shift at the slow
corner), against 1.2 ps in release 1.4.

First release run
-----------------

``make release THREADS=8`` ran in a clean clone of commit c414e78, with
``build/`` a link to an empty folder, beside ``make ci`` on another clean
clone. The sign-off command ran with the release bars::

   PASS  bench        18 of 18 items passed, 204 s
   PASS  slack        54 of 54 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 3263 s
   PASS  mutants      2 of 2 items passed, 3405 s
           note: survivor 18 (all): rtl/cre_ingress.v:104: u_ingress.open_beats[2] inverted in 'open_beats - 6'd1', ...
           note: survivor 108 (control): rtl/cre.v:121: u_release.wake inverted in ...
   PASS  clocks       21 of 21 items passed, 3763 s
   PASS  record       63 of 63 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks passed (``8 passed, 0 failed``) with the figures of the
record run, ``make views`` passed every check and all six comparisons, and
both protocol models passed. ``make ci`` beside it passed all 11 steps in
1,324 s. The 1 us step failed::

   %Error-MODMISSING: rtl/cre_clk_mux.v:35:3: Cannot find file containing module: 'MAJx2_ASAP7_75t_R'
   FAIL: the bench did not build
   release: 3 passed, 1 failed

Two causes, and the changes that followed:

* ``tb/run_1us_256.sh`` gives the bench its own models of the kit cells that
  the RTL instantiates, and the clock multiplexer's handshake brought three
  more (``INVx1``, ``MAJx2``, ``OR3x1``). Commit f116dfc adds them from their
  Liberty functions, and the script then passed on its own
  (``PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256``).
* From the same RTL, the sign-off command on this machine drew a set of
  mutants that differs from the record run's and leaves out the hold-off bit
  of ``cre_regs``. Its survivor 18 inverts a bit of the ingress's count of the open
  completion's beats, so that a three-beat completion whose ``cpl_eop`` never
  comes is not closed by Length; when the next ``cpl_sop`` cuts it, its tag
  is left not started, and a later completion for the retired tag reads the
  ingress copy once more. Commit 5dff59f adds that case to the errors run, and
  the mutant then fails it::

     ERROR errors ... up to an engine reset: ingress metadata copy enabled in 4696 cycles with 2347 writes and 2349 reads, expected 2343 to 2347 writes and 2346 to 2348 reads

  ``make test`` at commit c52de49 then caught 30 of 30 mutants and 19 of 20
  in control, with the wake survivor of the record run left.
* The same case showed that the specification and the interface tied the
  started bit and the ingress copy's reads to ``cpl_eop``, while the RTL and
  the reference model tie them to the closing beat, which is ``cpl_eop`` or
  the last beat by Length. Commit c52de49 corrects the three sentences.

The layout is unchanged by these commits, so the release is made again from
a clean checkout of the commit that declares it.

Release run
-----------

``make release THREADS=8`` ran in a clean clone of commit 55b81a8, with
``build/`` a link to an empty folder, in about 140 minutes, beside ``make ci``
on another clean clone. It built the layout from the RTL to GDS: the
synthesized netlist, the final DEF, the final netlist and the SPEF are byte
for byte those of the first release run. The sign-off command ran with the
release bars::

   PASS  bench        18 of 18 items passed, 269 s
   PASS  slack        54 of 54 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 2317 s
   PASS  drc          3 of 3 items passed, 3591 s
   PASS  mutants      2 of 2 items passed, 3720 s
           note: survivor 108 (control): rtl/cre.v:121: u_release.wake inverted in ...
   PASS  clocks       21 of 21 items passed, 3989 s
   PASS  record       63 of 63 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The project checks then passed (``8 passed, 0 failed``) with the figures of
the record run (skew 77.5 and 75.8 ps, idle ratio 2.8%, SLVT 2.6%), ``make
views`` passed every check and all six comparisons, the largest difference
1.0 ps and the bad model failing on ``rel_ready`` alone, and the 1 us run and
the protocol models passed::

   8 passed, 0 failed
   views: every file written and every check passed after 423 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_msg: 95164 states, 2165052 rules fired in 8s. (8 s wall, 2 threads)
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 103s. (103 s wall, 2 threads)
   release: 4 passed, 0 failed

``make ci`` (``.ci/run``) on a clean clone of commit 55b81a8 passed all 11
steps in 1,478 s (24 min 38 s), with an empty ``HOME``, beside the release
run's layout and sign-off on the same machine, so above the 20 minutes aimed
at.
