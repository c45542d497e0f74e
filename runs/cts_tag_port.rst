Clock tree: the tag port's feed-through
=======================================

First runs through clock tree synthesis, on the RTL before this change and
before the scan chains were stitched. The constraints are read again after the
tree, so that the port budgets count from the mean clock arrival, and timing
is repaired once. The figures are the flow's own at the slow corner with
placement parasitics.

Clock tree
----------

The first run left the clock cells where global placement put them: the
glitch-free mux 5 um from the west pins, the scan mux at the centre and each
root gate beside its unit, up to 65 um away. Two extra buffers sat between the
mux cells and the gates, and the tree builder used the regular-threshold
buffers. The second run keeps the mux, the scan mux, the six root gates and
their enable registers in a 12 x 6 um region at the core centre, drives each
link clock from one low-threshold buffer at its west pin, and builds the tree
from low-threshold buffers.

=======================================  ===========  ===========
Clock tree synthesis, eng_clk            Stock        Root at the
                                                      centre
=======================================  ===========  ===========
Insertion delay, tree builder's figure   384-408 ps   288-301 ps
Skew, tree builder's figure              23.5 ps      12.2 ps
Levels below the west pin                9-12         8-12
Hold buffers after repair                15,768       1,130
Setup endpoints failing after repair     535          1
=======================================  ===========  ===========

The first run also repaired hold against port budgets still referred to an
ideal clock, which put up to 16 buffers on each ingress input.

Failing path
------------

After the tree the only setup miss was the tag port::

  Startpoint: req_stream[3] (input port clocked by eng_clk)
  Endpoint: req_ready (output port clocked by eng_clk)
    306.9  reference register clock pin, late derate
    706.9  input external delay
    767.1  input buffer
    895.7  16:1 stream selection and the AND of the other terms
    951.8  output buffer, req_ready
   1260.0  reference register clock pin, early derate
    830.0  data required time
   -121.8  slack (VIOLATED)

Both port budgets count from the same register clock pin, but the launch side
takes it with the late derate and the capture side with the early one, which
costs 47 ps. With 30 ps of uncertainty and 116 ps in the pin nets and the two
port buffers, that sign-off requires, 7 ps of the 200 ps between the two 40%
budgets were left for the selection. No placement can meet that.

Fix
---

The RTL now registers the stream term. The tag allocator judges the request
seen at the previous edge (its stream enabled and below its quota), and after
a take it asks that every stream have room, since the next request may name
any stream. ``req_ready`` comes from registers alone. The requester holds a
request unchanged until it is taken, and withdraws it by taking ``req_valid``
low for a cycle. A first version left one idle cycle after every take, so the
port took at most one request every two cycles. The bench's unaligned run then
read 95.3% of full rate for 128-byte reads at offset 8 (two beats a read, so
the port had no cycle to catch up after a stall) against its 99%, and the
version with the every-stream term replaced it. The scan-mode cut of the stream
term is gone with the path.

Not checked here: hold at the fast corner, routing, and the bench figures after
the change (see the runs table).
