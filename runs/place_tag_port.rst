Placement: tag port logic at its pins
=====================================

Run at ``NUM_TAGS`` 192 (``make place CRE_PARAMS=NUM_TAGS=192``), on the RTL
before the tag port's scan-mode cut, with scan flops, the 5% derate and the
setup uncertainty in. Timing is read after global placement at the slow
corner with placement parasitics and ideal clocks (``make place-timing``).

Failing paths
-------------

The flow kept the tag allocator's registers in an inclusive region that
filled the gap of the north bank row and reached 20 um into the centre band.
The full-rate misses were all on the tag port::

  req_ready (output)                        570.00  609.22  -39.22 (VIOLATED)
  u_tag_alloc.stream_ok[9]/D                938.33 1001.59  -63.26 (VIOLATED)

Both start at ``req_stream`` (400 ps input delay). ``req_ready`` is the 16:1
selection of the registered ``stream_ok`` flags and the AND of the other
registered terms, so it has 170 ps between the 40% input and 40% output
budgets. The registers had settled at the bottom of the region (mean y 243 um,
pins at 345 um), pulled by their loads in the band. The selection followed
them, so the input buffer sat 37 um from its pin with 7.8 fF on the pin net,
and the ``stream_ok`` update ran up and down the region twice (cells at y 307,
238, 278 and 244 um on one path).

Fix
---

The region now covers only the top 40 um of the gap, so the stream selection
and its registers sit under the pins. The pin nets fell to 1.6 and 5.5 fF and
the feed-through to 156 ps.

In shift mode the same feed-through failed by 509 ps. The shift budgets (at
least 50% in and 50% out of 10 ns, 300 ps uncertainty) leave -300 ps for any
port-to-port path, so no placement can meet it. It went to the RTL as a
request, and the RTL now cuts the stream term in scan mode.

===============================  ==========  ===========
Slow corner, placed              Region to   Top 40 um
                                 the band    of the gap
===============================  ==========  ===========
full, eng_clk WNS                -63.3 ps    +14.1 ps
full, eng_clk TNS (endpoints)    -262.5 (19) 0 (0)
half, eng_clk WNS                +130.8 ps   +184.1 ps
fab_clk WNS                      +474.8 ps   +391.8 ps
shift, scan_clk WNS              -509.2 ps   -455.9 ps
===============================  ==========  ===========

Not checked here: hold, clock tree, routing. The shift miss stood until the
RTL change.
