Release 1.6
===========

Release 1.6 adds one case to the testbench's regs run and changes nothing
else. The RTL, the constraints and the flow scripts are those of release 1.5,
so the layout is too.

Quota after a take
------------------

In the cycle after a take, the stream term of ``req_ready`` asks that every
stream be enabled and below its QUOTA with the taken request counted (cre
Interface Specification, section Tag port). The allocator judges the taken
stream by ``room_two``, its count before the take plus one against its QUOTA.
A mutant that leaves out the plus one (``tests/cases/tag_alloc_room_two_plus0.sed``)
opens the port in the cycle after the take that fills a quota, so that a
request offered right behind it is taken, one tag over the quota when it is of
the same stream. The reference model checks every take against the quota,
but no run offered a request in that cycle while every stream was enabled:
the regs run's quota case offers one request per 80 cycles, and its writes
under traffic disable a quarter of the streams that they touch, which keeps
the port closed after every take. With the mutant applied, ``signoff run
--only bench`` on the bench of commit bd8fe33 passed 18 of 18 items.

The regs run now sets stream 2's QUOTA to 1 with every stream enabled and
completions held, and offers two 128-byte requests back to back, first both
of stream 2, then one of stream 2 and one of stream 5. The second request of
stream 2 must not be taken, and the one of stream 5 must be taken one cycle
after it is first offered. ``signoff run --only bench`` at commit 06ee8eb
passed 18 of 18 items, with every bench figure equal to runs/signoff.csv. The
same run with the mutant applied failed the regs run on all three checks::

   ERROR regs cycle 3404 time 3404.010 ns: request on stream 2 accepted against the configuration (stream pending 1, total pending 1, enable 1, quota 1, limit 192)
   ERROR regs cycle 3404 time 3405.000 ns: stream 2 at a quota of 1: 2 of two requests offered back to back accepted, expected 1
   ERROR regs cycle 3491 time 3492.000 ns: stream 5 right behind the take that filled stream 2's quota of 1: taken 0 cycles after it was first offered, expected 1

The other half of the same term, every other stream's room (``all_room``),
was tied to 1 in a second mutant. It failed the regs run in its writes under
traffic, on the bench of commit bd8fe33 (``request on stream 10 accepted
against the configuration (stream pending 3, total pending 69, enable 1,
quota 3, limit 76)``) and on the new one (stream 12, quota 4), so that half
had a test already.

Release run
-----------

``make release THREADS=8`` ran in a clean clone of commit 2d9da46, with an
empty build folder, in 83 minutes. It built the layout to GDS, ran the
sign-off command with the release bars and then the project's checks, the
views, the 1 us run and the protocol models::

   PASS  gatesim      24 of 24 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 2595 s
           note: survivor 108 (control): rtl/cre.v:121: u_release.wake inverted in 'wake_tag_alloc | wake_stream_lists | wake_bank_array | wake_release', in the logic of wake_lst
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       63 of 63 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS full skew 77.5 ps over 23032 sinks (18 sram), limit 80 ps: latest late arrival less earliest early arrival, 29.6 ps between late arrivals alone
   PASS idle ratio 2.8% of the workload's standard-cell power (1.406 of 49.975 mW, clock tree included), limit 15%
   views: every file written and every check passed after 226 s
   PASS: throughput 100.0% at 1 us of read latency with NUM_TAGS 256
   PASS cre_pipe: 7101102 states, 28791989 rules fired in 74s. (74 s wall, 2 threads)
   release: 4 passed, 0 failed

The mutant draw is the one of the release 1.5 record run, 30 of 30 and 19 of
20 caught, with the same survivor in the stream lists' root-gate wake, which
``make gate-sim-rtl`` catches (README, Known weaknesses). The draw does not
contain the mutant of this release's case. Every project check passed
(skew 77.5 / 75.8 ps, insertion 323.4 / 318.7 ps, SLVT 2.6%), and ``make
views`` passed all six model comparisons within 1.0 ps, with the bad model
failing on ``rel_ready`` as it must. The figures are release 1.5's:

=====================================  ==================  ==================
Figure                                 Release 1.5         Release 1.6
                                       (55b81a8)           (2d9da46)
=====================================  ==================  ==================
Setup, full / half / shift, SS         +24.8 / +304.5 /    +24.8 / +304.5 /
                                       +34.5 ps            +34.5 ps
Hold, FF                               +7.1 ps             +7.1 ps
Routed cells                           97,834              97,834
Static IR drop, VDD                    0.89%               0.89%
Workload power, sign-off               156.32 mW           156.32 mW
=====================================  ==================  ==================

``make ci`` in another clean clone of commit 2d9da46 passed all 11 steps in
17 min 28 s, beside the release run. Its own mutant draw was the same, 30 of
30 and 19 of 20.
