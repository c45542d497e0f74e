Placement: equivalence at 192 tags
==================================

The equivalence target of the make include proves the netlist of the last
placed stage equal to the RTL, with scan held off. It passed at 256 tags in
under two minutes. With ``NUM_TAGS`` at 192 it ended without an answer on a
clean clone after 1,107 s. The checker found no relation between the
registers of the two designs, reported over 21,000 points that differ once
registers were paired by name, and could show no difference at any port.

Diagnosis
---------

The same job was run on smaller cases, each on eight threads. A run that had
not ended after five minutes was stopped, since the passing runs take two:

===========================================================  =======================
Case                                                         Result
===========================================================  =======================
earlier RTL, 256 tags, synthesized netlist                   equivalent in 2.5 min
earlier RTL, 192 tags, synthesized netlist                   stopped at 6 min
current RTL, 192 tags, synthesized netlist                   stopped at 5 min
current RTL, 192 tags, placed netlist without the scan_mode  stopped at 5 min
port buffer
===========================================================  =======================

So the layout was not at fault, and the tag count was. Below 256 tags the
stream lists keep their links and flags in arrays of ``NUM_TAGS`` entries, read
with 8-bit tags, and a read past the last entry is unknown (x) in the RTL. The
job took such an x as a free value, under which a netlist state holding such a
tag has no partner. The allocator never hands out a tag at or above
``NUM_TAGS``.

Fix
---

The job now takes an x of the RTL as any value that serves. The setting and
its reason stand beside the job in the make include, and the tools folder's
README names it. On the placed netlist of the committed RTL at 192 tags the
check passed in under two minutes, and placement with the check from a clean
clone took 222 s in all. A netlist with one AND gate changed to an OR was
found not equal in 241 s.
