Engine clock tree of release 1.5
================================

Release 1.4 kept the tree builder's own tree with a check at the clock tree
stage that failed above 30 ps of spread in the late arrivals, and that tree
read 27.7 ps there. The RTL changes of release 1.5 move the placement, and on
every placement of the new RTL the same tree builder, with the same settings
and the same thread count, built a tree that spreads 38 to 55 ps. The tree of
release 1.4 was rebuilt on this machine from commit 9380727 and read 27.7 ps
again, so the change follows the placement, not the machine::

   clock tree: late arrivals from 327.4 to 355.0 ps, 27.7 ps apart, allowance 30.0 ps

All figures below are the stage's own reading (slow corner, 5% derate,
placement wires, after the hold repair of the stage) unless a line says
otherwise.

Where the spread lies
---------------------

On the first placement of the new RTL (commit ce90111) the stage read::

   clock tree: late arrivals from 307.0 to 361.9 ps, 54.9 ps apart, allowance 30.0 ps

Read by root gate, every branch but the bank branch lay between 330 and 360 ps.
The bank branch held both ends. Its 16 data bank clock pins took the edge at
307 to 328 ps, each on a leaf buffer of its own that hangs at the level of the
leaf gates, so they miss the leaf gate and the buffer behind it that the bank
write buffer slices have (``clkbuf_leaf_18__025683_`` at 303.9 ps for bank 8,
against the slice gate ``g_bank[11].u_buf0.g_slice[4]`` at 296.4 ps and its
buffer at 327.6 ps). In release 1.4's tree the same pins hung one level deeper
and arrived at 332 to 351 ps. The latest sinks were a bank write buffer slice
behind a ``BUFx4`` driving 15 pins (362.3 ps). On the final placement the
early end is the ungated bank registers (read data, pointers, pending masks)
on leaves of the same level, 314 to 320 ps, and the gated slices end at 357 ps.

Trials
------

Each trial was built from the same placement with ``make cts`` and read at the
stage. None was kept.

======================================================  =========  =========
Trial                                                   Spread at  Kept
                                                        the stage
======================================================  =========  =========
tree builder's own tree (ce90111)                       54.9 ps    n/a
the same with ``-may_skew 0``                           54.9 ps    no, the
                                                                   same tree
one ``BUFx4`` pad ahead of each early sram clock pin    39.7 ps    no, the
                                                                   pads took
                                                                   the srams
                                                                   to 367 ps
one ``BUFx12f`` pad ahead of each early sram clock pin  34.2 ps    no
tree builder's own tree with the multiplexer merged     42.7 ps    n/a
(with sram pads)
balance by arrival at the stage (design 4 of release    34.6 ps    no
1.4, commit 1d53439): 204 leaves down a size, 320       (31.9 ps
pads                                                    in its own
                                                        reading)
the same with the latest leaves one size up as well     37.8 ps    no, the
                                                        (29.0 ps)  ceiling
                                                                   rose
the same with ``-max_skew 58``, as the tree builder's   not run    no
own report proposes (CTS-0911)                          (26.2 ps
                                                        in its own
                                                        reading,
                                                        59.7 ps
                                                        as built)
======================================================  =========  =========

The balance at the stage works against estimates that move by a few ps from
one global routing pass to the next, as in release 1.4, and every version
either stopped short of 30 ps or moved the latest arrival up.

The tree of release 1.5
-----------------------

The tree builder's own tree is kept, and the 80 ps limit rests on the clock
balance after routing (``flow/route_clock_balance.tcl``), which delays each
early leaf by one buffer on the extracted wires and which took release 1.3's
tree from 87.1 to 76.0 ps. The stage check now fails above 45 ps, the spread
above which the balance after routing would have more to recover than it has
been seen to. On the final RTL (commit 6335da3) the stage reads::

   clock tree: late arrivals from 313.3 to 351.0 ps, 37.8 ps apart, allowance 45.0 ps

and the balance after routing reads::

   clock balance: routed, latest late arrival 322.6 ps, earliest early arrival 237.2 ps, skew 85.5 ps
   clock balance: round 1, 32 buffers kept, 1 taken out, latest late arrival 322.6 ps, earliest early arrival 245.9 ps, skew 76.7 ps
   clock balance: round 2, 4 buffers kept, 0 taken out, latest late arrival 322.6 ps, earliest early arrival 245.9 ps, skew 76.7 ps
   clock balance: round 3, 1 buffers kept, 0 taken out, latest late arrival 322.6 ps, earliest early arrival 245.9 ps, skew 76.7 ps

It keeps 37 buffers, and the hold repair after it adds 229 hold buffers.
``make measure-clock`` on that layout::

   PASS full insertion 323.4 ps over 23032 sinks (18 sram), limit 350 ps
   PASS full skew 77.5 ps over 23032 sinks (18 sram), limit 80 ps: latest late arrival less earliest early arrival, 29.6 ps between late arrivals alone
   PASS half insertion 318.7 ps over 23032 sinks (18 sram), limit 350 ps
   PASS half skew 75.8 ps over 23032 sinks (18 sram), limit 80 ps: latest late arrival less earliest early arrival, 29.6 ps between late arrivals alone

An earlier routed trial on the RTL before review rows R27 and R28 (commit
265362e) read 41.2 ps at the stage, 85.7 ps routed before the balance and
75.4 ps after it (34 buffers, 369 hold buffers).

The check at its new bound was run once on a tree above it: commit ce90111
with the stage script of this release, built again with ``make cts`` at eight
threads, gives the same tree as the first trial and fails as it must::

   [ERROR FLW-0935] late arrivals of eng_clk spread over 54.9 ps, more than the allowance of 45.0 ps

Not reached
-----------

The 72 ps aim of release 1.4 is missed further: the skew now rests on the
balance after routing, as in release 1.3, with 37 buffers and 229 hold buffers.
