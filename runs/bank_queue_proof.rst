Bank array: end queue depth
===========================

The bank array holds the end of a read in its end queue while a granule of
that tag is still in a bank's write buffer. A buffered granule is written in
the next cycle in which its bank is not read, and the release never reads a
bank that was busy when it picked the beat. With that rule the queue holds at
most two ends. A free entry is chosen before the leaving one is cleared, so
an end that arrives while entries 0 and 1 are held and entry 0 leaves takes
entry 2. Release 1.1 had four entries, and its proof showed that entry 3 was
never used. Release 1.2 (commit fcf02ea) cuts the queue to three entries
(``PENDING`` in ``rtl/cre_bank_array.v``), and the proof below shows that an
arriving end always finds one of them free, so no end is lost.

Proof
-----

``make proof-bank-queue`` runs SBY on two units, each with a checker bound
into it and read with ``read_slang``. Reset is held in the first cycle and
every input is free after it, ``scan_en`` included, but for the assumption
below.

==================  ================================================  ==============
Unit                Assertion, from the cycle after reset on          Engine
==================  ================================================  ==============
``cre_bank_array``  an end that enters the queue finds a free entry   abc pdr
                    (``enqueue`` gives ``free_found``)
``cre_bank_array``  at most two of the three ``pend_valid`` bits set  abc pdr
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
argument. The last two release rows are the pop rules that the stream lists'
proof assumes (runs/stream_lists_proof.rst).

Release 1.2 puts the conditionally loaded register groups behind leaf clock
gates (``rtl/cre_gated_reg.v`` and ``rtl/cre_leaf_gate.v``). The proofs have
one clock, so the job reads ``formal/cre_gated_reg.v`` in their place, a
module with the same ports in which each slice loads when ``en`` or
``scan_en`` is 1, the load enable that the gate stands for. The bank macros
are replaced by the stub of ``formal/bank_queue``, whose read data is free in
every cycle. The job counts the checkers' statements after ``prep`` (seven on
the bank array and seven on the release), so a frontend that drops a
``bind`` fails instead of passing with nothing to prove.

Results
-------

Three runs of ``make proof-bank-queue`` at commit ca7e78e, on the RTL of
commit fcf02ea, four solver processes at a time on a machine shared with
other work (load 6 to 8 on 15 processors), gave the times below as ranges.

=============  ===============  ==============================  =======
Task           Unit             Result                          Time
=============  ===============  ==============================  =======
queue          bank array       PASS (abc pdr)                  82-89 s
release        release          PASS (k-induction, depth 4)     2-3 s
cover_queue    bank array       entries 0 and 1 held and a      3-4 s
                                third end taking entry 2 as
                                entry 0 leaves at step 3,
                                entry 2 held at step 4
cover_release  release          read beside a busy bank at      2-3 s
                                step 3, pop at step 2
=============  ===============  ==============================  =======

The whole target took 83.4, 86.9 and 90.2 s, nearly all of it the PDR task.
An earlier run of the same job on a less loaded machine took 64.6 s. The PDR
log ends with::

  Proved output 1 in frame 2 (converged).
  Proved output 0 in frame 0.
  Property proved.  Time =    79.91 sec

SBY's own time-out is 600 s, and any result but PASS fails the target.

Bad inputs
----------

Each row ran SBY on a scratch copy of the job in the build folder, with the
RTL copied beside it. The two-entry queue is
``tests/cases/bank_array_pending_two.sed`` applied to
``rtl/cre_bank_array.v``.

==========================================================  =========================================
Bad input                                                   Result
==========================================================  =========================================
bank array with a two-entry queue                           queue FAIL at step 5 on the free-entry
                                                            assertion (4 s), cover_queue FAIL with
                                                            the two covers of entry 2 unreached
release assumption removed                                  queue ERROR (rc 16), since the witness
                                                            converter stopped on PDR's counterexample;
                                                            bounded check on Yices to depth 14 FAIL
                                                            at step 4 on the two-entry bound
==========================================================  =========================================

In the two-entry trace one end entered entry 0 at step 3 and one entry 1 at
step 4, and at step 5 a third end arrived while entry 0 left, with no entry
free. That is the case in which the three-entry queue uses entry 2. The
same copy in a scratch copy of the tree made ``make proof-bank-queue`` fail
with ``DONE (FAIL, rc=2)`` and ``make: *** [Makefile:100:
proof-bank-queue] Error 2`` in 4.9 s.

The release 1.1 runs (commit df336d6, four entries) also failed on a bank
array copy with ``bank_busy = full``, on a release copy without the conflict
term of ``ready`` or without the reset of ``br_valid``, and with the ``bind``
removed. Those were not repeated on release 1.2.

Not covered
-----------

The proof is on the bank array alone, with writes and ends free, so it holds
for any ingress and scoreboard. Whether the whole engine ever puts an end in
entry 2 was not checked. That each leaf gate of the RTL behaves as the load
enable of ``formal/cre_gated_reg.v`` is not proved here. In the first cycle
of a reset the release may still drive a read issued before it, which the
proof allows. The bank macros' contents and timing are not part of the proof.
