Bench: macro enables, macro clock stop and the timeout after idle
=================================================================

Three of the four mutants that survived the release 1.0 draw changed only what
the engine does inside: one extra bank read by the release for stream 10
(``rtl/cre_release.v:61``), bank 14's chip enable stuck at 1
(``rtl/cre_bank_ram.v:10``) and the scoreboard's root gate held open
(``wake_scoreboard`` stuck at 1 in ``wake_sb``, ``rtl/cre.v:120``). No port
differed in any run, so the bench now checks the two power properties of the
specification (section Power, Macro enables and Root clock gates) where they
can be seen without reaching into the design. The RTL and the layout did not
change.

Observation
-----------

The SRAM models count, for each macro instance, the cycles with ``ce_in`` 1 at
a rising ``clk``, the writes, the reads and the rising clock edges. Each model
file declares its own package (``fakeram_256x128_activity``,
``fakeram7_256x32_activity``), and an instance finds its index from its own
``%m``. The simulator and Verilator both print the RTL path
(``cre_tb.dut.u_bank_array.g_bank[3].u_ram.u_ram``) and, for the flat netlists,
the escaped instance name without its backslash
(``cre_tb.dut.u_u_bank_array.g_bank[3].u_ram.u_ram``,
``...u_u_meta_store.u_meta_ing.u_ram``). The bench clears the counts once the
engine reset has acted, at the start of every run and after every engine
reset.

================================  ============================================
Check                             Where
================================  ============================================
Writes, reads and enabled cycles  end of every run, exact or within the stated
of each of the 18 macros against  bounds; at every engine reset, within the
the reference model               bounds of a reset in mid-traffic
No macro clock edge later than    end of every run, the idle window of the
C_stop = 6 edges after the last   idle run, the pauses of the rate-switch run
port event                        with nothing outstanding
No macro enabled after            the 50 pauses of the rate-switch run with
``pause_ack`` rises               reads outstanding
Equal timeout delay after idle    idle run, after ``idle_end_ns``: three engine
periods of 150, 173 and 209       resets, tick interval 40, one read with no
cycles                            completion after each
================================  ============================================

The largest closing delay measured over all ten runs is 2 edges for the bank
clocks and 0 for the metadata clocks (the bench prints it at the end of each
run). The bound was first derived as 3 edges. The root-gate monitor of
runs/root_gates.rst then saw the metadata, list and scoreboard gates pass an
edge 6 cycles after the last port event in the errors run, where up to four
request writes wait in the ingress copy's queue behind its lookups and drain
one a cycle. The specification and the bench now give C_stop = 6 edges, the
monitor's bound, and the bench's checks, which never fall in such a stretch,
pass at either value. The read after each idle period timed
out 199 cycles after its hand-out (``FIGURE timeout_after_idle_cycles``).

Checks seen failing
-------------------

Each mutant was written by hand into a scratch copy of the RTL under the build
folder and the bench was built as the sign-off command builds it (Verilator,
the same options) and run on the ten runs.

=================================  ===============  ==========================
Mutant                             Old bench        New bench
=================================  ===============  ==========================
6, extra bank read for stream 10   10 of 10 pass    9 of 10 fail (onestream
                                                    passes)
8, bank 14 enable stuck at 1       10 of 10 pass    10 of 10 fail
10, scoreboard gate held open      10 of 10 pass    idle fails
=================================  ===============  ==========================

Lines from the logs::

  ERROR workload cycle 5285 time 5286.000 ns: at the end of the run: data bank 0 enabled in 2170 cycles with 1079 writes and 1091 reads, expected 1079 to 1079 writes and 1079 to 1079 reads
  ERROR workload cycle 5282 time 5283.000 ns: at the end of the run: data bank 14 enabled in 5059 cycles with 1079 writes and 3980 reads, expected 1079 to 1079 writes and 1079 to 1079 reads
  ERROR idle cycle 7904 time 7905.000 ns: read timed out 157 cycles after its hand-out behind an idle of 173 cycles, 180 behind 150 cycles

The count check was also seen failing on a scratch copy of the reference model
that leaves out the fifth granule of a beat of an unaligned read, and the clock
stop check on a scratch copy of the RTL whose bank gate wake is held at 1
(the simulator, unaligned and idle runs)::

  ERROR unaligned cycle 9452 time 9453.000 ns: at the end of the run: data bank 0 enabled in 2900 cycles with 1391 writes and 1509 reads, expected 1391 to 1391 writes and 1391 to 1391 reads
  ERROR idle cycle 3117 time 3118.000 ns: idle window: data bank 0 clock rose 2165 cycles after the last port event (2000 edges in the quiet stretch), limit 3

The first version of the rate-switch pause check failed on the unchanged RTL:
it took the last port event from the bench's own time stamp, 10 ps after the
clock edge, and a ``pause_ack`` change seen in the same cycle counted as
activity inside the quiet stretch. The stamp is now the cycle's edge.

Results
-------

The unchanged RTL passes all ten runs, and the figures that the runs printed
before are unchanged. ``signoff run signoff/cre.toml --only
design,bench,coverage -j 4 --out build/so-bench`` at commit 1f74bb8 gave:

  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        16 of 16 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 150 s

=================================  ====================  ====================
Figure                             Release 1.0           Commit 1f74bb8
=================================  ====================  ====================
Mutants caught, all modules        26 of 30              29 of 30
Mutants caught, control logic      20 of 20              20 of 20
Ten runs, simulated time           184 us                186 us
Ten runs, Verilator wall time      7.9 s                 7.9 s
Coverage, lines and branches       912 of 912, 381 of    912 of 912, 381 of
                                   381                   381
=================================  ====================  ====================

The idle run's ``idle_start_ns`` (1118) and ``idle_end_ns`` (3118) are
unchanged, because the new experiments run after the idle window. One figure
is new: ``timeout_after_idle_cycles`` 199.

``signoff run signoff/cre.toml --only mutants -j 5 --out build/so-mutants``
at the same commit took 270 s and gave ``PASS mutants 2 of 2 items passed``:
29 of 30 caught over all modules and 20 of 20 in control logic. Mutants 6, 8
and 10 are caught, each first by the idle run. The one survivor is the bank
array's end queue entry 3 (runs/mutants_queue.rst).

On the netlists, the simulator ran the idle and reset runs on the synthesized
netlist (``build/cre/synth/cre.v``) and the routed one
(``build/cre/results/6_final.v``), each from an unknown start and from a random
two-state start of the design, with the project's cell models (the options of
``make switch-sim``, one thread). All eight passed with the same closing delays and timeout as the RTL. ``make reset-sim``
and ``make switch-sim`` compile the new models and pass (switch-sim: 52
switches, 4,338 requests, 8,066 of 8,066 release beats, as in the release).
The bench was not built in Verilator on the netlists, because the sign-off
command flattens them with its own converter.

What stays unchecked
--------------------

* The release copy's read count is only bounded, by two counts that differ by
  the reads whose last beat had not yet left when a request of the same
  stream came in.
* The four gates without a macro (ingress, scoreboard, stream lists, release)
  are seen only through the timeout after idle, which covers the scoreboard.
* The new checks ran on the netlists only in the idle and reset runs and in
  ``make switch-sim``, not in all ten runs.
* In a pause with reads outstanding no gate closes (specification, section
  Root clock gates), so only the absence of macro enables is checked there.
