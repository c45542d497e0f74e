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
