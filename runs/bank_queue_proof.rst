Bank array: end queue depth
===========================

The bank array holds an end of a read in its four-entry end queue while a
granule of that tag is still in a bank's write buffer. A buffered granule is
written in the next cycle in which its bank is not read, and the release
never reads a bank that was busy when it picked the beat. With that rule the
queue holds at most two ends, which the proof below shows. A free entry is
chosen before the leaving one is cleared, so an end that arrives while
entries 0 and 1 are held and entry 0 leaves takes entry 2. Entry 3 is never
used. This is why the mutant ``out_sel[3]`` stuck at 0 in the retire term
survives the bench (runs/mutants_queue.rst).

Proof
-----

``make proof-bank-queue`` runs SBY on two units, each with a checker bound
into it and read with ``read_slang``. Reset is held in the first cycle and
every input is free after it, but for the assumption below.

==================  ================================================  ==============
Unit                Assertion, from the cycle after reset on          Engine
==================  ================================================  ==============
``cre_bank_array``  at most two of the four ``pend_valid`` bits set   abc pdr
``cre_bank_array``  ``pend_valid[3]`` never set                       abc pdr
``cre_release``     no ``br_valid`` bit set whose ``bank_busy`` bit   smtbmc yices,
                    was set in the cycle before                       depth 4
``cre_release``     ``br_valid`` is 0 in a cycle after a reset cycle  smtbmc yices,
                                                                      depth 4
``cre_release``     at most one bit of ``pop`` set, every cycle       smtbmc yices
``cre_release``     ``pop`` only where ``head_valid`` and ``pop_ok``  smtbmc yices
==================  ================================================  ==============

The bank array's proof assumes the release's first assertion in every cycle
after the first. The release proves it with every input free, including
``bank_busy``, so the two proofs compose in ``cre`` without a circular
argument. The bank array needs no assumption on reads in a reset cycle,
because its buffers and end queue are cleared by that reset. The last two
release rows are the pop rules that the stream lists' proof assumes
(runs/stream_lists_proof.rst).

The bank macros are replaced by a stub of ``cre_bank_ram`` in
``formal/bank_queue`` that leaves ``rdata`` undriven, and SBY gives every
undriven wire a free value in every cycle. Write data is then unused and
removed, and the buffers' valid bits, pointers and tags remain. The stub
first carried an ``anyseq`` attribute, which ``read_slang`` ignores, so the
model was the same when the attribute was taken out. ``make
proof-bank-queue`` on the final stub passed in 73.1 s. The SBY job counts the checkers' statements after ``prep`` (six on
the bank array, seven on the release), so a frontend that drops a ``bind``
fails instead of passing with nothing to prove.

Results
-------

Three runs of ``make proof-bank-queue`` at commit df336d6 (the job is that
of c3d8ce1), four solver processes at a time, on a machine shared with other
work (load about 5), gave the times below as ranges.

=============  ===============  ==============================  =======
Task           Unit             Result                          Time
=============  ===============  ==============================  =======
queue          bank array       PASS (abc pdr)                  57-76 s
release        release          PASS (k-induction, depth 4)     2 s
cover_queue    bank array       entries 0 and 1 held at step    2-3 s
                                3, entry 2 used at step 4
cover_release  release          read beside a busy bank at      2 s
                                step 3, pop at step 2
=============  ===============  ==============================  =======

The whole target took 58.1, 66.2 and 76.9 s, nearly all of it the PDR
task, so it sits at the limit of what ``make ci`` can take. SBY's own
time-out is 600 s, and any result but PASS fails the target. The release task on smtbmc with Z3 at the same depth also passed,
in 83 s. No unit here holds a wide sum.

The cover of entry 2 is kept in the job. The first form of the assertion,
that entries 2 and 3 are never used, failed on the unchanged RTL at step 4.
In that trace one end entered entry 0, one entry 1, and a third arrived in
the cycle in which entry 0 left, which put it in entry 2 with two entries
held.

Bad inputs
----------

Each row ran SBY on a scratch copy of the job in the build folder, with the
RTL copied beside it. The last column is SBY's verdict.

==========================================================  =========================================
Bad input                                                   Result
==========================================================  =========================================
release assumption removed                                  queue FAIL at step 10 (4 s)
assertion "entry 2 never used"                              queue FAIL at step 5 (3 s)
``bind`` removed from the bank array checker                ``selection contains 0 elements instead
                                                            of the asserted 6``, ERROR (rc 16)
bank array copy with ``bank_busy = full``                   queue FAIL at step 12 (4 s)
release copy with the conflict term of ``ready`` removed    release FAIL at step 3 (3 s)
release copy without the reset of ``br_valid``              release FAIL at step 1 (2 s)
==========================================================  =========================================

The bank array copy with ``bank_busy = full`` was also put in a scratch copy
of the tree, where ``make proof-bank-queue`` failed with ``DONE (FAIL,
rc=2)`` and ``make: *** [Makefile:99: proof-bank-queue] Error 2``. An early
run of the first two rows replayed the PDR counterexample on Yices, which
had not finished a replay of 10 steps after three minutes, so the queue task
replays on Z3 (``aigsmt z3``).

Not covered
-----------

The proof is on the bank array alone, with writes and ends free, so it
holds for any ingress and scoreboard. Whether the whole engine ever puts an
end in entry 2 was not checked. In the first cycle of a reset the release
may still drive a read issued before it, which the proof allows. The bank
macros' contents and timing are not part of the proof.
