Stream lists: per-tag arrays read only below NUM_TAGS
=====================================================

The stream lists keep per tag a link to the next tag of its stream
(``next_tag``) and the done, error and retire bits of its slot, in arrays of
``NUM_TAGS`` entries that are indexed with 8-bit tags. The equivalence job
takes an unknown value of the RTL as any value, which is sound only if no
access that takes effect uses a tag at or above ``NUM_TAGS``. The lists
receive tags from three units: the tag allocator (``alloc_tag``), the bank
array (``slot_done_tag``, which passes on the scoreboard's ``end_tag``) and
their own links, read back as ``rel_rd_tag`` for the release's metadata
read. This record gives the proofs of the bound on each of them.

Proof
-----

``make proof-stream-lists`` runs SBY on three units, each with a checker
bound into it and read with ``read_slang``, at ``NUM_TAGS`` 192 and 256.
Reset is held in the first cycle and every input is free after it, but for
the assumptions listed below. Every assertion holds from the cycle after
reset on. Since release 1.2 (commit fcf02ea) the lists, the scoreboard and
the bank array keep their conditionally loaded registers behind leaf clock
gates, and the job reads ``formal/cre_gated_reg.v`` in place of
``rtl/cre_gated_reg.v`` and ``rtl/cre_leaf_gate.v``, since the proofs have
one clock. In that model each slice loads when ``en`` or ``scan_en`` is 1,
the load enable that the gate stands for.

================  ===========================================================
Unit              Assertion
================  ===========================================================
stream lists      the link written on an append uses a tail below
                  ``NUM_TAGS``
stream lists      a refill reads the link of a tag below ``NUM_TAGS``
stream lists      ``rel_rd_valid``: ``rel_rd_tag`` below ``NUM_TAGS`` (it
                  reads the slot bits)
stream lists      head, second and third tag and tail of every stream below
                  ``NUM_TAGS`` while valid, and every link written since
                  reset below ``NUM_TAGS`` (the invariants that make the rows
                  above inductive)
scoreboard        ``end_valid``: ``end_tag`` below ``NUM_TAGS``, and the
                  registers behind it (stage 3 end, scoreboard write,
                  stage 1 and open completion while live, timeout
                  candidate), and the timeout scan below ``NUM_TAGS``
bank array        ``slot_done_valid``: ``slot_done_tag`` below ``NUM_TAGS``,
                  and every held entry of the three-entry end queue
================  ===========================================================

The writes of ``done_bit`` at ``alloc_tag`` and of the slot bits at
``slot_done_tag`` take those tags straight from the inputs, so their bound
is the bound of the inputs. Reads whose result is not used (the link at
``refill_index`` and the slot bits at ``rel_rd_tag`` while no refill or
metadata read is in flight) are not bounded, because ``refill_index``
loads in every cycle and ``rel_rd_tag`` has no reset.

The assumptions, and where each is proved:

=======================================================  ==========================================
Assumption                                               Proved by
=======================================================  ==========================================
``alloc_valid``: ``alloc_tag`` below ``NUM_TAGS``        ``make proof-tag-alloc``
``slot_done_valid``: ``slot_done_tag`` below             bank array task of this job, which assumes
``NUM_TAGS``                                             the scoreboard's bound, proved in its own
                                                         task with every input free
at most one bit of ``pop`` set, and only where           ``make proof-bank-queue`` (release task)
``head_valid`` and ``pop_ok``
a refill follows only a link written since reset         not proved
``scan_en`` is 0 (lists task only)                       not proved, the functional modes hold it
=======================================================  ==========================================

The links have no reset. The last assumption says that the tag in third
place, when it is not the tail, has had its link written since reset. That
holds while the tag allocator never hands out a tag that is still in a list,
which rests on the whole engine (the release returns a tag only at its last
bank read) and is not proved. Without the assumption the induction fails,
so it carries real weight. The checker keeps a bit per tag, set when that
tag's link is written and cleared by reset, to state it. This assumption
still stands on release 1.2, unchanged and still unproved.

The lists task holds ``scan_en`` at 0, which release 1.2 adds. With the test
enable at 1 a head's gated register loads ``alloc_tag`` in a cycle without
``alloc_valid``, where its bound is not assumed, so the head tag row fails
(see the bad inputs). In full and half ``scan_en`` is 0. The scoreboard and
bank array tasks take ``scan_en`` free, as every other input.

The bank macros are the stub of ``formal/bank_queue``, with free read data.
The job counts each checker's statements after ``prep`` (267 at 192 tags
and 331 at 256 on the lists, nine on the scoreboard, seven on the bank
array), so a frontend that drops a ``bind`` fails.

Results
-------

Three runs of ``make proof-stream-lists`` at commit ca7e78e, on the RTL of
commit fcf02ea, four solver processes at a time on a machine shared with
other work (load 5 to 8), gave the times below as ranges. Proofs are
k-induction to depth 5 on smtbmc with Yices, covers go to depth 10.

================  =========  ======================================  ======
Task              NUM_TAGS   Result                                  Time
================  =========  ======================================  ======
lists192          192        PASS                                    7-8 s
lists256          256        PASS                                    6-7 s
scoreboard192     192        PASS                                    6-9 s
scoreboard256     256        PASS                                    9 s
bank192           192        PASS                                    5-7 s
bank256           256        PASS                                    6-8 s
cover_lists       192        refill reads tag 191, step 7            11 s
cover_scoreboard  192        end of tag 191, step 5                  10-11 s
cover_bank        192        slot done for tag 191, step 2           7-8 s
================  =========  ======================================  ======

Each proof task ends with ``successful proof by k-induction`` and ``DONE
(PASS, rc=0)``. The whole target took 11.9, 12.7 and 12.5 s, against 9.8 to
10.7 s for release 1.1 at commit df336d6 on a quieter machine. At 256 tags
every 8-bit tag is below ``NUM_TAGS``, so the 256 tasks check that the job
builds and runs at that size rather than a bound. SBY's own time-out is
600 s, and any result but PASS fails the target. No unit here holds a sum
wider than 16 bits, so the proofs run on Yices. On release 1.1 the six proof
tasks also passed on Z3 at the same depth (lists192 in 405 s, the others in
6 to 109 s), which was not repeated on release 1.2.

Bad inputs
----------

Each row ran SBY on a scratch copy of the job in the build folder, with the
RTL copied beside it. The first two rows are on release 1.2, the others on
release 1.1 at commit df336d6.

=====================================================  ==========================================
Bad input                                              Result
=====================================================  ==========================================
written-link assumption removed (release 1.2)          lists192 UNKNOWN (rc 4), induction fails
                                                       on the ``rel_rd_tag`` and third tag rows
                                                       (6 s)
``scan_en`` assumption removed (release 1.2)           lists192 FAIL at step 3 on the head tag
                                                       row, the other eight tasks PASS (12 s)
stream lists copy loading a new third from             lists192 FAIL at step 4 (5 s), on the
``alloc_start`` instead of ``alloc_tag``               third tag's invariant
scoreboard copy whose timeout scan runs to             scoreboard192 UNKNOWN (rc 4), induction
``NUM_TAGS`` instead of ``NUM_TAGS - 1``               fails on the scan assertion (7 s)
``alloc_tag`` assumption removed                       lists192 FAIL at step 2 on the head tag
                                                       and tail rows (4 s)
``end_tag`` assumption removed on the bank array       bank192 FAIL at step 2 on end queue
                                                       entry 0 (2 s)
``bind`` removed from the lists checker                ``selection contains 0 elements instead of
                                                       the asserted 266``, ERROR (rc 16)
=====================================================  ==========================================

The widened scan reaches tag 192 only after 192 cycles, beyond the base
case, so it ends undecided, which fails the target as well. The first copy
was also put in a scratch copy of the tree, where ``make
proof-stream-lists`` failed with ``DONE (FAIL, rc=2)`` and ``make: ***
[Makefile:106: proof-stream-lists] Error 2``.

Not covered
-----------

That a refill follows only links written since reset is assumed, as above,
and the lists task holds ``scan_en`` at 0. That each leaf gate of the RTL
behaves as the load enable of ``formal/cre_gated_reg.v`` is not proved here.
The proofs are on each unit alone with free inputs, so they also hold for
neighbours that break the interface, but the bound on ``alloc_tag`` at 192
tags rests on the tag allocator's proof, and the pop rules on the release's.

An attempt to prove the assumption did not converge. A formal top joined the
tag allocator, the stream lists and the release as ``rtl/cre.v`` connects
them, with a checker that kept per tag a bit for "in a list", "link written
since it was appended" and "link written since reset". Its invariants were
that a tag in the pool, the offer register, ``alloc_tag`` or being freed is
in no list, that the head, second, third and tail of every stream are in
that stream's list and linked in order, that a listed tag with no link
written is its stream's tail, and that a written link names a listed tag of
the same stream that names it back and is not the head.

======================================================  ==========================================
Run                                                     Result
======================================================  ==========================================
192 tags, k-induction depth 2 (smtbmc, Yices)           base case passed in about 40 s, induction
                                                        undecided at the 1,200 s time-out
8 and 16 tags                                           induction undecided after about a minute
PDR at 8 tags, memories as flops                        per-assertion time-outs, stopped after 30 s
release replaced by a stub with its proved pop rules,   undecided in 100 to 400 s at every size
4 to 192 tags                                           but 2 tags
the same without the "names it back" or "not the        counterexample to induction in 1 to 45 s,
head" rule                                              so both rules are needed
the allocator's invariants alone                        PASS in about 60 s at 192 tags
the list position and link invariants, each group       time-out at 300 s
with the others assumed
======================================================  ==========================================

Even at four tags the per-tag link rules with the position rules stayed
undecided, which points at counting arguments that the solvers handle
badly rather than at the model's size. None of this was committed. Ideas
not tried: a per-stream position index in place of the "names it back" rule,
and a proof of the release's return of a tag one cycle after its pop,
composed against the stub.
