Mutants: tests for the survivors of release 1.2
===============================================

The mutant draw on the release 1.2 RTL left three survivors
(runs/release_1_2.rst), which the bench of release 1.1 could not answer
because it was held unchanged. The RTL is unchanged (commit fcf02ea), so the
draw is the same 30 mutants over all modules and 20 in control logic. Two of
the survivors change what the ports show and now have a run each. The third
changes no port.

Counter snapshot
----------------

Survivor 12 holds the enable of the first leaf-gated slice of the counter
snapshot (``u_regs.u_snap_q``, bits 0 to 26: CNT_UNEXPECTED and bits 10:0 of
CNT_MALFORMED) at 1. Those bits then load in every engine cycle instead of
once at the start of a round, so the copy that the fabric side takes when it
sees the acknowledge holds the unexpected count of a later cycle than the
other counters and STATUS. The cre Specification, section Configuration
handshake, loads the engine's held copy of the counters only at the start of
a round, so one copy holds every counter of one engine cycle.

The run ``+test=snapshot +seed=11`` retires one tag, then ends 600 reads by an
Unsupported Request completion, each followed in the next cycle by an
unexpected completion for the retired tag, while the fabric side reads
CNT_UNEXPECTED and CNT_ERRSTATUS back to back. A later copy is never older,
so the error status count read second must be at least the unexpected count
read first, each counted from the run's own start. A second pass sends the
two completions of each pair in the other order and reads the counters in the
other order. The run also checks that no copy goes back, that no count
exceeds the events sent, that at least 50 reads saw a new count while events
were still in flight (240 on the RTL), and that the counters and STATUS match
the model after each pass. On the mutant the first pass fails at its first
reads::

   ERROR snapshot cycle 252 time 252.590 ns: order 0: register 0x010 read 3 new events, then register 0x018 read 1, so one copy mixed two engine cycles

Second place of a stream
------------------------

Survivor 92 holds ``sec_hit[2]`` at 1 in the logic of ``sec_retire`` of the
stream lists. Stream 2's second place then takes the retire bit of every slot
end while nothing else loads it. An error read waiting second behind an
incomplete head takes the retire state of the next slot that ends, so a
malformed read returns its tag to the pool, or a read ended by error status
has its tag retired.

The run ``+test=secondplace +seed=12`` does this on each of the 16 streams,
twice. A 64-byte read waits at the head without its completion, the read
behind it ends malformed (Lower Address off by 32) or with Unsupported
Request, then a read of another stream ends well or malformed, whichever
retire state differs, and then the head completes. Error beats and data are
checked against the model, and the counters and STATUS after each case. On
the mutant, stream 2's malformed case shows one retired tag too few, and the
tag that should be retired is handed out again::

   ERROR secondplace cycle 757 time 757.590 ns: register 0x00c stream 2, malformed second with stream 10 ending: read 0x00040000, expected 0x00050000
   ERROR secondplace cycle 761 time 761.010 ns: retired tag 3 handed out again

Root-gate wake of the stream lists
----------------------------------

Survivor 108 inverts the release's wake in the stream lists' root-gate wake,
which keeps that gate open while the engine is idle. No port changes, since
the registers behind an open root gate only get edges at which they keep
their values, so no run of the sign-off bench can fail on it. ``make
gate-sim-rtl`` catches it, as it did at release 1.2. It now runs every run of
``design.json``, the two new ones included, and on an RTL copy made with
``tests/cases/cre_wake_lst_release_inverted.sed`` all twelve fail::

   FAIL gate-sim-rtl: 0 of 12 runs passed, ... longest close ing 3 sb 6 lst 2164 bank 4 rel 4 meta 6 (RTL, 18 s, logs in build/sim_wake/gate_rtl)

Evidence
--------

Each mutant was also made as a sed on an RTL copy
(``tests/cases/gated_reg_snap_first_slice_enabled.sed`` on
``cre_gated_reg.v``, for the one instance of width 82 and its slice 0, and
``tests/cases/stream_lists_second_hit2_retire.sed`` on
``cre_stream_lists.v``). The bench was built on each copy in the simulator
that sign-off uses and run on all twelve runs, then the two new runs were
run in the four-state simulator through ``make gate-sim-rtl GATE_RTL=...``.

=====================  ===========================  ===========================
Run                    snapshot mutant              second-place mutant
=====================  ===========================  ===========================
snapshot               fails (20 errors)            passes
secondplace            passes                       fails
the ten earlier runs   pass                         pass
=====================  ===========================  ===========================

On the RTL both new runs pass in both simulators, with the root-gate
monitor too (``PASS gate-sim-rtl: 2 of 2 runs``).

Sign-off report
---------------

``signoff run signoff/cre.toml --only lock,design,bench,mutants -j 4`` at
commit 4ee21fb gave::

   PASS  bench        18 of 18 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 459 s
           note: survivor 108 (control): rtl/cre.v:121: u_release.wake inverted in 'wake_tag_alloc | wake_stream_lists | wake_bank_array | wake_release', in the logic of wake_lst

with the items ``100 % (at least 85), 30 of 30 caught`` and ``95 % (at least
70), 19 of 20 caught``. The draw is the release's, mutant for mutant: mutant
12 is caught by the snapshot run and mutant 92 by the secondplace run. A first
run of the commit before, whose new runs had the bench's watchdog of 200 us,
caught the same mutants but counted 10 as hung, most of them stalled in the
secondplace run, and its mutants item ended after 480 s. The two new runs now
stop at 30 us, and 3 mutants hang, all in earlier runs.

=========================================  ==============  ==============
Figure                                     Release 1.2     Now
=========================================  ==============  ==============
Mutants caught, all modules                29 of 30        30 of 30
Mutants caught, control logic              18 of 20        19 of 20
Bench runs                                 10              12
Simulation time of all runs, one thread    12.6 s          12.9 s
``bench`` item, build included             70 s            74 s
``mutants`` item, ends after               462 s           459 s
=========================================  ==============  ==============

The release 1.2 column comes from the same commands on a copy of commit
8ad998f, run on the same machine within the hour, without the lock check.
The run times were taken on a shared machine with the bench binaries that
the sign-off command built, one run after another. The snapshot run takes
0.5 s and the secondplace run 0.15 s. The mutants item's time counts from the
start of the command, as the report gives it, at ``-j 4``. ``make test``
(the lock, bench, mutants and coverage) took 9 min 23 s, and the same checks
on the release 1.2 copy, without the lock, took 10 min 14 s right after it.
Both figures move with the machine's load by more than the two new runs
cost. ``make ci`` took 18 min 3 s at release 1.2.

``signoff run signoff/cre.toml --only lock,design,bench,coverage -j 4`` gave
``PASS coverage 3 of 3 items passed``, with 773 of 773 lines and 332 of 332
branches as at release 1.2.

``make gate-sim-rtl`` now takes its runs from ``design.json`` and passed
``12 of 12 runs`` on the RTL in 17 s. The two new runs also passed
``make gate-sim`` on the routed netlist of release 1.2
(``PASS gate-sim: 2 of 2 runs``, 15 s), whose RTL is the same.

What was not run
----------------

No layout was built, and ``make ci`` was not run as a whole, so its time
with the new runs is not known. The sign-off
command's gatesim check, which runs every bench run on the synthesized and
the final netlist from random starts, was not run with the new runs; only
the four-state runs above on the release 1.2 netlist were. The snapshot
run's check rests on the rule that one copy holds every counter of one engine
cycle, which the cre Specification gives in its section Configuration
handshake and the cre Interface Specification, section Counters and status,
does not state.
