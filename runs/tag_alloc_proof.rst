Tag allocator: no tag at or above NUM_TAGS
==========================================

The equivalence job takes an unknown value of the RTL as any value, which is
sound only if the per-tag arrays of ``NUM_TAGS`` entries are never read with a
tag at or above ``NUM_TAGS``. The tags come from the allocator. Its pool has a
flop only for tags below ``NUM_TAGS``, and the other pool bits are constant 0,
so the lowest-free-tag search can only return a tag below ``NUM_TAGS``. The
offer register loads that result in the same cycles in which ``offer_valid``
loads ``found``, and ``alloc_tag`` copies the offer register on a take. This
record gives the proof of that reasoning and the bench check beside it.

Proof
-----

``make proof-tag-alloc`` runs SBY on ``cre_tag_alloc`` alone, with the
checker of ``formal/tag_alloc`` bound into it. Reset is held in the first
cycle and every input is free after it, ``scan_en`` included, so no rule of
the tag port, the configuration or the release is assumed. The checker
asserts the rows below, those on registers from the cycle after reset on.

=====================================  ====================================
Condition                              Assertion
=====================================  ====================================
``req_ready``                          ``req_tag`` < ``NUM_TAGS``
``alloc_valid``                        ``alloc_tag`` < ``NUM_TAGS``
``offer_valid``                        offer register < ``NUM_TAGS``
a free tag is found                    search result < ``NUM_TAGS``
always                                 no pool bit at or above ``NUM_TAGS``
=====================================  ====================================

The third row is the strengthening that makes the first two inductive. A
copy of the checker without it, on the unchanged RTL, ended UNKNOWN (rc 4)
with the induction step failing on ``req_tag``. The engine is smtbmc with Z3,
k-induction to depth 4. A cover task at 192 tags reaches an offer of tag 1 at
step 3 and its copy on ``alloc_tag`` at step 4, so the assertions are not
vacuous.

In release 1.2 (commit fcf02ea) ``alloc_tag`` and the request fields beside
it load through a leaf-gated register group (``u_alloc_q``). The proofs have
one clock, so the job reads ``formal/cre_gated_reg.v`` in place of
``rtl/cre_gated_reg.v`` and ``rtl/cre_leaf_gate.v``, a model in which each
slice loads when ``en`` or ``scan_en`` is 1, the load enable that the gate
stands for. The checker is unchanged. Three runs of ``make proof-tag-alloc``
at commit ca7e78e, on the RTL of commit fcf02ea, gave:

============  =======================  =======================  ====================
Task          NUM_TAGS                 Result                   Time
============  =======================  =======================  ====================
prove192      192 (the project value)  PASS (k-induction)       2-3 s
prove256      256                      PASS (k-induction)       2-3 s
cover192      192                      offer of tag 1 at step   3-4 s
                                       3, its copy at step 4
============  =======================  =======================  ====================

The whole target took 4.7, 5.0 and 5.2 s, two solver processes at a time on
a machine shared with other work, so it runs in ``make ci``. At release 1.1
(commit efc8b71) it took 4.2 to 4.9 s. SBY's own time-out is 300 s, and any
result but PASS fails the target.

Bad inputs
----------

These were run on release 1.1 (commit efc8b71) and not repeated on release
1.2. Copies of the module in a scratch folder had the pool's flop range
widened to ``g < NUM_TAGS + 1``, so that tag 192 enters the pool at reset.

- The make target on a tree holding that copy failed in 4.6 s:
  ``Assert failed in cre_tag_alloc: cre_tag_alloc_check.sv:50.5-50.43``
  (the pool row, at step 1), ``DONE (FAIL, rc=2)`` for prove192, and
  ``make: *** [Makefile:65: proof-tag-alloc] Error 2``. prove256 passed,
  since the widened range is empty there.
- The same copy, checked with only the port assertion and the reset
  assumption, ended ``DONE (UNKNOWN, rc=4)``, because the induction step
  failed while the base case passed to depth 4. An undecided proof fails the
  target.
- To see the port assertion itself fail from reset, the port assertion alone
  was run by bounded model checking (abc bmc3, depth 200), with the requester
  offering in every cycle, the configuration fixed at full quotas and no tag
  freed. It failed at step 194 in 81 s, with ``req_ready`` at 1 and
  ``req_tag`` at 192 after tags 0 to 191 had been taken. Without those
  assumptions, abc bmc3 stalled in the SAT call of step 193 and smtbmc with
  Z3 reached step 77, each in 15 minutes, and both runs were stopped.

Yosys's native Verilog frontend ignores a ``bind`` without a message, and a
copy of the job read that way passed prove192 with nothing to prove. The job
therefore reads its sources with ``read_slang`` and counts the checker's
eight statements after ``prep``. The same copy with that count then ended
``ERROR: Assertion failed: selection contains 0 elements instead of the
asserted 8`` and ``DONE (ERROR, rc=16)``.

Testbench check
---------------

The bench compares ``req_tag`` with the ``NUM_TAGS`` that it reads from the
ID register, in every cycle with ``req_valid`` and ``req_ready`` both 1. The
register is a constant in the netlists, so the check works there unchanged. The
reference model already rejected such a tag as part of its request check. The
new check does not depend on the model.

``signoff run signoff/cre.toml --only design,bench -j 4``, with the bench of
commit 42601b2, gave ``PASS design 14 of 14`` and ``PASS bench 16 of 16`` (the ten runs on
the RTL) in 1 min 27 s, with ``bench_num_tags=192``. A scratch copy with the bound one
lower failed the latency1us run (``+test=latency1us +seed=2``) with five
errors such as ``req_tag 191 accepted, NUM_TAGS is 192``, on the RTL and on
the synthesized and routed netlists of ``build/cre`` (zero delay). With the
bound as committed, both netlists passed that run.

Not covered
-----------

The proof covers the allocator's outputs only. That the stream lists index
their links and flags only with tags below ``NUM_TAGS`` is proved by ``make
proof-stream-lists``, with one assumption (runs/stream_lists_proof.rst).
That each leaf gate of the RTL behaves as the load enable of
``formal/cre_gated_reg.v`` is not proved here. The sign-off command's
netlist runs of the whole bench (``gatesim``) and its mutants were not part
of these runs.
