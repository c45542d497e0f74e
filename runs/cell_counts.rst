Cell counts and NUM_TAGS
========================

The plan sets ``NUM_TAGS`` (192 to 256) to the value whose cell count after
the first synthesis is nearest 50,000. Both ends of the range were synthesized
from the same RTL, at the slow corner with the full-rate constraints, with
registers kept by name (synthesis report ``build/cre/synth/reports/results.txt``).

=========  ==========================================  ========  =========  ==============
NUM_TAGS   Command                                     Cells     Registers  Cell area, um2
=========  ==========================================  ========  =========  ==============
256        ``make synth``                              96,059    25,075     37,122
192        ``make synth CRE_BUILD=build/pd/n192        90,619    23,347     36,097
           CRE_PARAMS=NUM_TAGS=192``
=========  ==========================================  ========  =========  ==============

Both counts lie well above 50,000, so 192 is the nearest value and became the
RTL default. Each tag costs about 85 cells, 27 of them registers (scoreboard
entry, list link and free bit), so the tag count moves the total by under 6%
over the whole range. At 192 most registers sit where the parameter does not
reach: the bank array's write buffers and read data (6,663), the release
(4,463) and the ingress (4,061).

The counts are before scan insertion and layout. Scan flops replace the
registers one for one after the floorplan, and placement adds port and repair
buffers.
