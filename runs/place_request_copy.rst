Placement: request copy of the tag allocator
============================================

After the tag port region was cut to the top 40 um of the north gap, the
registered copy of each accepted request (``alloc_valid``, ``alloc_tag``,
``alloc_stream``, ``alloc_start``, ``alloc_len``) stayed in that region with
the rest of the allocator. These registers feed the metadata write queues at
both ends of the centre band, the scoreboard and the stream lists. Timing is
read as in the record of the tag port region (slow corner, global placement,
placement parasitics, ideal clocks).

Failing paths
-------------

On the RTL then in the work tree (the scan-mode cut of the tag port and
uncommitted edits of the release and stream lists), the full-rate misses were
all from ``alloc_valid`` to the release copy's write queue::

  -85.2  u_tag_alloc.alloc_valid  ->  u_meta_store.g_copy[1].count[1]/D
  -83.5  u_tag_alloc.alloc_valid  ->  u_meta_store.meta_full/D

``alloc_valid`` sat at the top of the die (y 304 um) and the queue beside the
east metadata macro (x 190 um, y 152 um), about 270 um apart. The net crossed
it through a string of small buffers and inverters (an INVx1 drove 18.6 fF at
291 ps of slew) into the queue count, whose full adder (FAx1) alone took
322 ps.

Fix
---

The region keeps the allocator's state (free pool, offer, stream quotas, tag
limit) and leaves the request copy out, so the placer puts those 30 registers
between the tag port and their loads. Only the region's member list changed.
The misses went away, with the feed-through of the tag port (``req_stream`` to
``req_ready``) again the worst path.

The same two settings were then placed on the committed RTL with
``NUM_TAGS`` 192, where the copy inside the region no longer fails:

==========================================  ==============  ==============
Slow corner, placed                         Copy in region  Copy free
==========================================  ==============  ==============
work tree RTL, full, eng_clk WNS            -85.2 ps        +7.8 ps
work tree RTL, half, eng_clk WNS            +160.7 ps       +177.8 ps
committed RTL, full, eng_clk WNS            +6.5 ps         +6.6 ps
committed RTL, worst path from the copy     +76.0 ps        +196.7 ps
committed RTL, y of ``alloc_valid``         304 um          226 um
committed RTL, half, eng_clk WNS            +176.5 ps       +176.6 ps
committed RTL, fab_clk WNS                  +460.4 ps       +474.8 ps
committed RTL, shift, scan_clk WNS          +3406.0 ps      +3407.9 ps
==========================================  ==============  ==============

The copy stays free, since it gains 120 ps on its own paths and costs nothing
elsewhere. The committed runs used ``make place`` on clean clones at the same
commit (90,522 cells in synthesis), one of them with the member list changed
back. With the copy free, the equivalence check passed on the placed netlist.

Not checked here: hold, clock tree and routing. The FAx1 adders in the
metadata queues stay as synthesis maps them.
