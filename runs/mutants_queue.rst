Mutants: the metadata write queue at the tag port
=================================================

The mutant draw over all modules caught 25 of 30 (bar 26) in the run of
runs/clean_signoff.rst. One survivor, ``u_meta_store.pending[0]`` stuck at 0
(``rtl/cre_meta_store.v:108``), stops the queue's clock with entries still
queued, which the ports show only while the ingress copy is read in every
cycle and requests queue up behind it.

The errors run (``+test=errors +seed=6``) now ends with such a case. 64 reads
get no completion, time out and are retired; late first completions for those
tags then arrive one a cycle, each counted as unexpected but each reading the
ingress copy. Six requests are offered in a row while they last: exactly four
must be taken in consecutive cycles, and the other two within 12 cycles after
the late completions stop (the engine takes them in 6; the 12 is the bench's
own bound). The counters and STATUS are checked at the end. With the mutant,
two requests were taken: ``2 requests taken while the ingress copy was read in
every cycle, expected 4 in a row``.

=====================================  ===========  ===========
Run (``signoff run --only``)           Before       After
=====================================  ===========  ===========
mutants, all modules                   25 of 30     26 of 30
mutants, control logic                 20 of 20     20 of 20
coverage, lines and branches           pass         912 of 912, 381 of 381
bench, ten runs                        pass, 5 s    pass, 5.6 s
=====================================  ===========  ===========

Four survivors remain, within the bar:

- End-queue entry 3 of the bank array (``out_sel[3]`` stuck at 0 in the
  retire term). A buffered granule drains within two cycles, because the
  release never reads a bank that was busy when its beat was picked, so the
  queue never holds more than two entries. A PDR proof on the bank array
  alone, with that property of the release assumed, shows entry 3 is never
  allocated; the same proof of "at most one entry" fails at step 3. Every run
  peaks at two entries.
- One extra bank read by the release for stream 10. Every port was compared
  in every cycle of the ten runs: only the interleaving of beats across
  streams and the tags handed out differ, which the interface leaves free.
- Bank 14's chip enable stuck at 1. No port differs in any cycle of any run;
  only unused reads of that macro happen.
- The scoreboard's root gate held open (``wake_scoreboard`` stuck at 1). It
  shifts only the timeout's timing within the specification's window.

The bank array's end queue has four entries of which two are held at most at
once. The RTL is frozen and nothing fails because of it, so it stays as it is.
The proof of runs/bank_queue_proof.rst later showed that entry 2 is used
(a third end that arrives in the cycle in which entry 0 leaves takes it), so
three of the four entries can be used and only entry 3 never is.

The extended errors run also passes on the netlists: ``signoff run --only
gatesim,bench`` at commit 14dba8d, on the layout of runs/clean_signoff.rst,
gave ``PASS gatesim 20 of 20 items passed`` and ``PASS bench 16 of 16`` (13
minutes, ``-j 4``).
