Runs
====

Every run below is at the slow corner (SS, 0.63 V, 100 C) with the 5% derate
and the setup uncertainty in. Placed timing uses placement parasitics and
ideal clocks, so it is a guide for the RTL and the floorplan, not sign-off.
No run has reached clock tree synthesis or routing yet, so overflow and DRC
counts do not exist. Area is the synthesized cell area, macros included.

.. csv-table::
   :header: Run, NUM_TAGS, Stage, Full WNS, Full TNS, Half WNS, Hold, Overflow, DRC, "Area, um2 (cells)"

   first synthesis, 256, synthesis, -45 (estimate), n/a, n/a, n/a, n/a, n/a, "37,122 (96,059)"
   first synthesis, 192, synthesis, n/a, n/a, n/a, n/a, n/a, n/a, "36,097 (90,619)"
   tag port region to band, 192, global place, -63.3, -262.5, +130.8, not run, n/a, n/a, "36,097"
   tag port in top 40 um, 192, global place, +14.1, 0, +184.1, not run, n/a, n/a, "36,097"
   request copy left free, 192, global place, +6.6, 0, +176.6, not run, n/a, n/a, "(90,522)"

WNS and TNS are in ps, for eng_clk. In the last run fab_clk had +474.8 ps and
shift +3,407.9 ps. The shift run before the RTL cut the tag port's stream term
in scan mode had -455.9 ps there.

Records
-------

- cell_counts.rst: the cell counts at 256 and 192 tags, and the choice of 192.
- place_tag_port.rst: the tag port's feed-through, its region and the shift
  miss that went to the RTL.
- place_request_copy.rst: the request copy of the tag allocator left out of
  the region.
- place_equivalence.rst: the equivalence job that found no answer at 192 tags,
  and its setting for x in the RTL.
