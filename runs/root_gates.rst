Root clock gates in idle
========================

Six root gates (``u_gate_ing``, ``u_gate_sb``, ``u_gate_lst``,
``u_gate_bank``, ``u_gate_rel`` and ``u_gate_meta``) stop most of the eng_clk
tree when the engine has nothing to do, which the idle power target depends
on. Each gate's enable flop (``en_*_q``, on ``clk_aon``) loads the engine
reset ORed with the wake of the units that the gate serves and of the units
that feed them, as the cre Specification, section Root-gate enables, gives.
The sign-off bench sees the ports only and cannot watch the gates, so
``tb/gate/cre_gate_monitor.sv`` is compiled beside ``cre_tb`` and watches the
gate pins during the bench's own runs. ``make gate-sim`` runs it on a netlist
(``NETLIST=``, the routed ``6_final.v`` by default) and ``make gate-sim-rtl``
on the RTL files of ``design.json`` (``GATE_RTL=`` names others), both with
the project's SRAM models, for all ten runs of ``design.json`` with their
seeds. Each prints one line per run and one PASS or FAIL line, and fails on a
missing input, a time-out, a non-zero exit, a run without its summary line or
without ``BENCH PASS``.

Monitor
-------

The monitor uses the gate wrappers' ports alone, which synthesis keeps: in
the RTL ``u_gate_X.clk`` and ``u_gate_X.gclk``, in a netlist the cell
``\u_gate_X.u_icg`` with ``CLK`` and ``GCLK`` (with the macro ``CRE_NETLIST`` defined). The
synthesized netlist has ``ICGx4_ASAP7_75t_R`` cells there and the routed one
``ICGx4_ASAP7_75t_SL``. The ports of ``cre`` are read 0.1 ns after every
falling edge of the ``CLK`` pin of ``u_gate_sb``, when the bench has driven its
inputs for the next rising edge and the outputs of the last one have settled.
A gate passes an edge when its ``GCLK`` changes to 1 or x.

The engine is idle when no read is outstanding and the sample holds no port
event. The outstanding count rises with every request taken
(``req_valid`` and ``req_ready``) and falls with every release beat taken
with ``rel_eop``, error beats included. It is cleared while ``eng_rst_n`` is
low and in the sample after it rises, and takes and releases in those samples
are ignored, because the engine goes on for S = 2 cycles into a reset and
forgets every read at its end.

================  ===================================================
Port event        Seen in a sample when
================  ===================================================
engine reset      ``eng_rst_n`` is not 1 or has changed since the
                  last sample
pause             ``pause_req`` has changed since the last sample
request           ``req_valid`` is not 0, or was not 0 at any time
                  since the last sample
completion beat   ``cpl_valid`` is not 0, or was not 0 at any time
                  since the last sample
release beat      ``rel_valid`` and ``rel_ready`` are not both 0
================  ===================================================

The idle point is the last cycle with an event or a read outstanding. Late
completions of retired or timed-out tags, the configuration handshake after a
reset and the metadata write queues need no rule of their own: a late
completion is an event, and the others either end before the next port event
or are covered by the bound below. AHB-Lite accesses and the fabric reset are
not events, because no wake term depends on them. Every gate edge more than
``CLOSE_BOUND`` cycles after the idle point and before the next event is an
error. An idle period is counted, with the closing delay of each gate (its
last edge after the idle point, 0 if it passed none), once it has lasted
``CLOSE_BOUND + MIN_WATCHED`` = 14 cycles. Shorter periods are still checked
for late edges. A run with no counted period fails.

Bound
-----

The enable flop's value during cycle n lets edge n+1 through, so a gate passes
its last edge two cycles after the last cycle in which a wake that it serves
is 1. The bound is therefore 2 plus the longest time that a wake stays 1 after
the cycle of the last port event:

=====================================  ==========================================  ==================  ======
Last port event                        Longest wake after it                       Gates               Cycles
=====================================  ==========================================  ==================  ======
release beat with ``rel_eop``          ``accepted`` and the credit return, 0       rel, lst, bank      2
completion beat that is dropped        stage 0 and stage 1 of the ingress and      ing, sb, bank,      3
                                       the scoreboard, 1                           meta
end of an engine reset                 the tag allocator's first offer after       all six             3
                                       ``rst`` falls, 1
``pause_req`` change                   S = 2 synchronizer stages, then the         rel, lst, bank      4
                                       release's ``rel_idle`` update, which its
                                       own gate must clock, 2 in all
completion beat that reads the         Q = 4 metadata writes queued behind the     sb, lst, meta       6
ingress metadata copy                  ingress reads, written one a cycle
=====================================  ==========================================  ==================  ======

``CLOSE_BOUND`` = 2 + max(Q, S) = 6 cycles, with Q the depth of a metadata
write queue and S the synchronizer depth of ``pause_req``. An asynchronous pin
that changes just before an edge is taken one sample late by the monitor,
which shortens the measured delay and never lengthens it.

The first version of the monitor took the bound from the pause alone (S + 2 =
4) and failed the errors run, where late first completions of timed-out tags
read the ingress copy in every cycle while four requests were taken::

   ERROR gate monitor time 83676.100 ns: sb gate passed an edge 5 cycles after the engine went idle, bound 4
   ERROR gate monitor time 83677.100 ns: meta gate passed an edge 6 cycles after the engine went idle, bound 4

The four requests' metadata writes waited in the ingress copy's queue and were
written after the last late completion, one a cycle, with the store's
``pending`` term holding the wake of the scoreboard, stream-list and metadata
gates. The bound was set to 2 + max(Q, S). That version also counted the
release beats that the engine still hands out in the cycles after
``eng_rst_n`` falls, and failed the resets run seven times with ``release of a
read that the tag port never took``; takes and releases in reset samples are
now ignored.

Results
-------

``make gate-sim-rtl``, ``make gate-sim`` and ``make gate-sim
NETLIST=build/cre/synth/cre.v`` at commit fa546ef, each with
``SIM_THREADS=3``, all passed. Every ``FIGURE gate_*`` line was the same on the
RTL, the synthesized netlist and the routed netlist. Longest closing delay in
cycles after the idle point, bound 6:

==========  ============  =====  =====  =====  =====  =====  =====  ========
Run         Idle periods  ing    sb     lst    bank   rel    meta   Routed
==========  ============  =====  =====  =====  =====  =====  =====  ========
workload    2             3      3      3      2      2      3      14 s
latency1us  2             3      3      3      2      2      3      6 s
onestream   5             3      3      3      2      2      3      15 s
unaligned   6             3      3      3      2      2      3      8 s
b2b         77            3      3      3      3      2      3      4 s
errors      21            3      6      6      3      2      6      22 s
resets      194           3      3      3      3      2      3      21 s
regs        10            3      3      3      2      2      3      19 s
idle        18            3      3      3      2      2      3      8 s
rateswitch  5             3      3      4      4      4      3      29 s
all         340           3      6      6      4      4      6      148 s
==========  ============  =====  =====  =====  =====  =====  =====  ========

A further 1,629 periods were shorter than 14 cycles. The first period of
every run follows the reset at the bench's start, which gives the 3 of the
ingress gate. The errors run reaches the bound on three gates through the
write queue, and the rate-switch run reaches 4 through the pauses taken from
idle. The whole target took 10.8 s on the RTL, 59.5 s on the synthesized
netlist and 148.0 s on the routed netlist (wall time, three threads)::

   PASS gate-sim: 10 of 10 runs, 340 idle periods, bound 6 cycles, longest close ing 3 sb 6 lst 6 bank 4 rel 4 meta 6 (build/cre/results/6_final.v, 147 s, logs in build/sim/ref/gate)

Pause before a rate switch
--------------------------

The rate-switch run makes 50 switches with reads outstanding. In the
acknowledged part of each pause (``pause_req`` and ``pause_ack`` high) no root
gate stayed closed:

=========================================  =============================
Gate                                       Pauses in which it stayed
                                           closed after the acknowledge
=========================================  =============================
ing, sb, lst, bank, rel, meta              0 of 50 each
=========================================  =============================

This follows from the wake terms. While a read is live the scoreboard's
``any_live`` keeps its own gate and the ingress and bank gates open, since the
ages advance on ``clk_sb``. While a read is in a stream list, ``head_valid``
keeps the stream-list, release and metadata gates open. What the RTL
guarantees in the pause was checked in every acknowledged cycle:
``req_ready`` and ``rel_valid`` were 0, and the scoreboard gate passed an edge
in each of the 519 cycles (of 533 after the first acknowledged cycle of each
pause) in which a taken read still waited for its first completion. The two switches made from idle lie inside idle periods, where
the gates stayed closed through the switch apart from the release's wake on
each ``pause_req`` change.

Bad inputs
----------

===========================================  ===============================================
Input                                        Result
===========================================  ===============================================
RTL copy with ``wake_sb`` tied to 1          FAIL, 0 of 10 runs; the scoreboard gate never
(``tests/cases/cre_wake_sb_open.sed`` on     closed (2,165 cycles in the idle run), while
``rtl/cre.v``, given to ``gate-sim-rtl``     the bench passed every run
through ``GATE_RTL``)
routed netlist with the ``ENA`` pin of       FAIL, 0 of 10 runs; the release gate never
``\u_gate_rel.u_icg`` tied to 1              closed (2,165 cycles in the idle run), while
(``tests/cases/gate_rel_enable_tied.sed``)   the bench passed every run
idle run on the RTL with ``MIN_WATCHED``     FAIL, ``no idle period seen, nothing checked``
set to 1,000,000 from the simulator's
command line
``NETLIST=`` a missing file                  FAIL, ``build/mutants/none.v is missing``
``SIM_TIMEOUT=1``, errors run                FAIL, ``time-out after 1 s``
``GATE_RUNS`` with a run not in              FAIL, ``run nosuchrun is not in design.json``
``design.json``
===========================================  ===============================================

The mutated copies were written to ``build/mutants/`` with ``sed -f``.

Not checked
-----------

* Cells have no delay, so the enable's setup to the gate's latch and any glitch
  of a real gate are left to sign-off timing. ``scan_en`` stays 0, so the test
  enable and the shift and capture modes are not run.
* The monitor checks that the gates close, not that they open in time. A gate
  that opened late would lose data, which the bench would see.
* Each run uses the one seed of ``design.json``. Only the rate-switch and
  resets runs change the rate, so few idle periods are in half, and no run
  stays in half throughout.
* A read that times out in a pause would be taken for one still waiting for
  its first completion until its error beat, and the scoreboard check could
  then fail on a closed gate. No read timed out in a pause in the rate-switch
  run.
* The runs reach the derived 6 and 4 cycles, but that no longer tail exists
  rests on the derivation from the RTL, not on a run. No run fills the
  ingress write queue just before a pause.
