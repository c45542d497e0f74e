=================
cre Specification
=================

The cre block is the read completion reassembly engine of one PCIe Gen5 x16
host port. It hands out tags to the DMA requester, collects the completions
that the transaction layer returns for those tags, places the payload of each
completion in the slot of its tag, and releases every slot to the DMA hub in
the order in which its stream issued the reads. One 512-bit beat can enter and
one can leave in every cycle. The block is implemented flat, as one level whose
top module is ``cre``, in ASAP7 at 1.0 GHz. Its ports, registers and transfer
rules are given in the cre Interface Specification, and the faults found in the
plan are listed in the cre Design Review.

The sizing parameter ``NUM_TAGS`` lies between 192 and 256. Tags stay 8 bits
wide and every macro stays 256 words deep whatever its value. It is set to the
accepted value whose cell count is nearest 50,000, from the measured counts
that the section Area and outline gives, which makes it 192.

Units
=====

Each unit is one module in one file. SRAMs, clock gates, clock multiplexers and
synchronizers are reached only through wrappers. Each SRAM wrapper carries the
project's own behavioural model of its macro, in which a write replaces the
word and read data is unknown after a cycle without chip enable, because the
kit's models OR each write into the old word.

======================  =================  ===================================
Module                  Clock branch       Function
======================  =================  ===================================
``cre_tag_alloc``       ``clk_lst``,       Tag allocator. Free pool, tag
                        ``clk_aon``        limit, stream enables and quotas,
                                           hand-out and return of tags.
``cre_meta_store``      ``clk_meta``       Metadata store. Two
                                           ``cre_meta_ram`` copies (ingress
                                           and release), each with a
                                           four-entry write queue and
                                           forwarding.
``cre_ingress``         ``clk_aon``,       Ingress. Input registers (stage 0,
                        ``clk_ing``        always-on), started bits and
                                           metadata read, realignment, bank
                                           steering.
``cre_scoreboard``      ``clk_sb``         Scoreboard. Per-tag state in flops,
                                           place and checks, bytes remaining,
                                           next block, age, timeout.
``cre_bank_array``      ``clk_bank``       Bank array. Sixteen
                                           ``cre_bank_ram`` data banks, a
                                           write buffer per bank, slot
                                           completion.
``cre_stream_lists``    ``clk_lst``        Stream lists. One linked list of
                                           tags per stream in issue order,
                                           first three places in registers.
``cre_release``         ``clk_rel``        Release. Bank-aware arbiter, bank
                                           reads, repacking, output stage.
``cre_regs``            ``clk_fab``,       Registers. AHB-Lite slave,
                        ``clk_aon``        configuration and counter
                                           transfers.
``cre_clk_mux``         link clocks        Glitch-free link clock multiplexer.
``cre_scan_clk_mux``    none               Scan clock multiplexer of each tree.
``cre_clk_gate``        none               Root clock gate.
``cre_gated_reg``       its group's        Register group behind leaf clock
                        branch             gates, in slices of at most 32.
``cre_leaf_gate``       none               Leaf clock gate.
``cre_sync``            receiving clock    Synchronizer.
``cre_reset_sync``      ``clk_aon``        Engine reset synchronizer.
======================  =================  ===================================

The bank wrapper ``cre_bank_ram`` holds one ``fakeram_256x128`` and the
metadata wrapper ``cre_meta_ram`` holds one ``fakeram7_256x32``.

Storage
=======

Slots and banks
---------------

Every tag owns a slot that holds a 256-byte window, and a read of ``req_len``
bytes occupies the window from ``req_addr`` on. Granule g of the window (bytes
16g to 16g+15) of tag t is held in data bank (g + t[3:0]) mod 16 at address t.
Write steering and read steering both add t[3:0]. A beat of 64 bytes touches at
most five consecutive granules, so it touches at most five banks, which are
consecutive modulo 16. The rotation spreads the granule that both beats of an
unaligned read need over all sixteen banks, as the section on bank load
shows.

Metadata
--------

Each metadata word holds ``[7:0]`` the start offset, ``[15:8]`` the length
minus one and ``[19:16]`` the stream. Bits ``[31:20]`` are written as zero.
Both copies hold the same words. The ingress reads its copy only for the first
completion of a tag. The release reads its copy at most once for each read,
for a tag that did not take its metadata from the request when it was appended
to its stream list (section Stream lists and release).

A read always takes its macro first. A request's write therefore waits in the
four-entry queue of each copy for a cycle without a read, and a read of a tag
whose write is still queued is served from the newest queued entry of that
tag. The full flag to the tag port is 1 while either queue holds three or more
entries, from a register, which leaves the fourth entry for the request
accepted in the cycle before the flag rises. It is also 1 in the cycle after
a request of 64 bytes or less is accepted, from the registered request copy,
so that such reads are handed out at most every other cycle (section Metadata
port budget).

Per-tag state
-------------

The state of a tag is kept in flops, spread over the units that use it.

===========  ====  ==============  ============================================
Field        Bits  Unit            Meaning
===========  ====  ==============  ============================================
live         1     scoreboard      The tag is open and expects completions
remaining    9     scoreboard      Bytes of the read not yet received
next block   2     scoreboard      The 64-byte block of the window at which the
                                   next completion must start
age          2     scoreboard      Timeout ticks since the hand-out or the last
                                   completion of the tag
started      1     ingress         A completion of the tag has reached its
                                   closing beat in stage 1 since the
                                   hand-out
free         1     tag allocator   The tag is in the pool
complete     1     stream lists    The slot holds the whole read, or the read
                                   has ended with an error
error        1     stream lists    The read ended with an error
retire       1     stream lists    The tag is retired at its release
===========  ====  ==============  ============================================

The scoreboard fields are 14 bits, 3,584 flops at 256 tags.

A tag is in one of four states. It is free while in the pool, open from its
hand-out until its read ends, ended from then until its last bank read (or its
error beat) is issued, and retired after that if it ended through a malformed
completion or a timeout. Every other ended tag returns to the pool. The end of
a read carries an error bit and a retire bit from the scoreboard through the
bank array and the stream lists to the release, which hands the retire bit to
the tag allocator with the tag. A retired tag stays out of the pool until the
next engine reset, and it no longer counts as in use, neither in the total nor
in its stream's quota. The tag allocator never offers a tag at or above
``NUM_TAGS`` on ``req_tag`` nor passes one on as ``alloc_tag``, which
``make proof-tag-alloc`` proves at 192 and 256 tags. Every write of the
stream lists' links and slot bits, and every read whose result is used, takes
a tag below ``NUM_TAGS``, which ``make proof-stream-lists`` proves at 192 and
256 tags on the lists, the scoreboard and the bank array, taking as given that
a refill follows only a link written since reset and, in the lists' own
proof, with ``scan_en`` at 0. The bank array's end queue has three entries.
An arriving end always finds one free and at most two ends are held at once,
which ``make proof-bank-queue`` proves together with the release's rule that
it never reads a bank that was busy when it picked the beat.

Data flow
=========

Ingress
-------

The ingress registers every input beat at the west edge (stage 0), on the
always-on clock branch, because completions are never back-pressured and a beat
that follows an idle cycle must be taken before any gate can open. The 40
header registers and the 512 data registers load only in cycles with
``cpl_valid``. They sit behind 18 leaf gates along the west pins, whose enable
is ``cpl_valid`` (section Leaf clock gates), so in idle their clock stops
below the always-on branch.

In the next cycle (stage 1) the started bit of the beat's tag is selected from
the 256 started bits, and for a first beat whose tag has not started the
ingress copy of the metadata is read in the same cycle. The read enable
(``ing_rd_valid``) is therefore combinational from the stage-0 tag through the
256-entry selection to the macro's chip enable and address, and it also
decides whether the copy's write queue may write in that cycle. This is the
path that the placed timing watches. The scoreboard state of the tag is
selected in the same cycle, and the header checks that need no state are made.

For the first completion of a read the place in the window is the start offset
from the metadata copy. For every later completion it is the block that the
scoreboard expects, times 64. The completion's Byte Count must equal the bytes
remaining and its Lower Address must equal the low seven bits of the place. A
completion can span several 64-byte blocks, and its Length gives their extent.
It is the last completion of its read if its last DW reaches the read's end,
and otherwise it must end on a 64-byte boundary of the window. A completion
with error status skips the Byte Count, Lower Address and Length checks. Error
status is Unsupported Request, Completer Abort or a reserved value, which is
taken as Unsupported Request (PCI Express Base Specification, Completion
Handling Rules). The complete rules, with the classes of malformed
completion, are in the cre Interface Specification, section Completion format.

A completion updates its tag once, at its closing beat. That is the beat with
``cpl_eop`` or the beat on which Length says that the completion ends,
whichever comes first. If the two differ, a completion with Successful
Completion status is malformed and the writes of its closing beat are dropped,
and any beats that follow up to ``cpl_eop`` are drained without effect. A beat with ``cpl_sop`` that comes
while a completion is still open starts a new completion. The open one is
dropped without a count and changes no state of its tag. The started bit is
set only at a closing beat, so a first completion that is cut and then sent
again reads the ingress copy again and is taken as the read's first
completion.

The payload is rotated so that each window granule lands in one lane, merged
with the partial granule held from the previous beat of the same completion,
and steered to its bank. Completers split reads only on 64-byte boundaries,
which are granule boundaries, so no granule is written twice and the banks need
no write mask.

One-cycle loop
--------------

Stage 2 compares the Byte Count with the bytes remaining, subtracts the bytes
that the completion carries, detects zero and writes the scoreboard at the
closing beat. A first beat whose state is selected in the cycle in which the
scoreboard is written for the same tag takes, in stage 2, the written values
from forwarding registers. The forwarded state holds the tag's live bit as well
as the bytes remaining and the next block, because forwarding only the counts
would let a completion be checked against a read that has just ended. This
loop is the one path that the requirements fix at one cycle, and it cannot be
pipelined.

Bank array
----------

A release read wins a bank over an ingress write. Each bank has a write buffer
of two entries, written in the bank's cycles without a read and drained oldest
first. A buffered granule is always written before a new one, which then
enters the buffer. The release arbiter picks a beat in one cycle and reads its
banks in the next, so it must avoid a bank whose buffer could be full when the
read arrives. A bank is therefore busy to the arbiter while its buffer is full,
and also while it holds one granule and is read in this cycle, because a write
now in stage 4 would then fill it.

The end of a read reaches the bank array with the tag's last granule write
(stage 4). If no buffer holds a granule of the tag, the slot is reported
complete (slot done) in the next cycle. Otherwise the end waits in a
three-entry queue, with a mask of the buffer entries that hold the tag's
granules, until they have drained. One slot done leaves per cycle, waiting ends
first. A release read is never issued for a slot that is not complete, so it
never finds its granule still buffered. Read data is registered in the bank
array and reaches the release two cycles after the read is issued.

Stream lists and release
------------------------

Each stream keeps a linked list of its tags in issue order. The first three
places of every list are registers, each with its tag's metadata and complete
state. A tag that is appended straight into one of these places takes its
metadata from the request. Every other tag has its metadata read once from the
release copy when it moves up to third place, so one stream's 128-byte reads
leave at full rate and its 64-byte reads at one per two cycles. The head leaves only when the second holds its metadata, so
a stream moves from one read to the next without a lost cycle.

The release arbiter works per beat over the stream heads whose slot is
complete, round robin from the stream after the last one granted, and skips a
head whose next beat needs a busy bank. An error head needs no bank. The
granted beat reads up to five banks. Its granules are rotated to the beat's
first granule, its bytes are shifted to lane 0, the lanes beyond the read's end
are set to zero, and the beat is registered at the east edge. A five-entry
skid buffer behind the output register takes the beats still in the pipeline
when the hub stops, and the arbiter issues a beat only against one of six
credits, one for each beat that the output stage can hold. ``rel_ready``
reaches only the output stage, which is the hold select of the output
register, the skid buffer's pointers and count, and the flop that returns a
credit.

Beats of different streams can therefore interleave, while the beats of one
stream always leave in issue order. A read of ``len`` bytes leaves as
ceil(len/64) beats, the same number that a read aligned in its window brings
in, and an ended read leaves as a single error beat. A tag returns to the
pool, or is retired, in the cycle in which its last bank read or its error beat
is issued.

Errors and timeout
------------------

A completion with error status (Unsupported Request, Completer Abort or a
reserved value) ends its tag, which is released in order as an error beat and
then returns to the pool. A
malformed completion for an open tag ends the tag the same way and retires it,
because later completions of the same read may still arrive. A completion for
a tag that is not open is dropped. Each case is counted once, at the closing
beat.

The age of every open tag advances on a tick whose interval is set over
AHB-Lite, and every completion that reaches its closing beat clears its tag's
age. A scan pointer checks one tag per cycle for an age of 3 and holds a tag
that it finds until the tag ends or is skipped. It skips a tag with a
completion in flight, which is a first beat in stage 0, 1 or 2, an open
completion or a scoreboard write in the previous cycle, and checks it again on
its next pass. A timed-out tag takes the single end-of-read slot only in a
cycle in which no completion ends a read, and it ends with the error and
retire bits set. A completion whose first beat reaches stage 1 after the
timeout has been decided finds the tag ended and counts as unexpected.

Sizes and budgets
=================

The figures in this section are derived from the plan, the kit's views and the
first synthesis of the RTL. Every figure that rests on the SRAM views is an
estimate, because the kit's macro timing is abstract, with one
clock-to-output delay of 218 ps at every corner.

Area and outline
----------------

The first synthesis gave 96,059 cells, 25,075 of them registers, at
``NUM_TAGS`` 256, and 90,955 cells, 23,686 of them registers, at 192. The
plan's estimate was about 52,000 cells, of which 17,000 registers, and 9,500
um2. Both measured counts are close to twice the 50,000 of the requirements,
and 192 is the accepted value nearest it. The synthesized area counts the
macros too, 37,122 um2 at 256 and 36,229 um2 at 192. These are figures of the
first synthesis. The netlist of the RTL freeze has 90,112 cells, 23,526 of
them registers, and 36,254 um2 with the macros.

==================================  ============  ==========  ==========
Item                                Count         Size (um)   Area (um2)
==================================  ============  ==========  ==========
``fakeram_256x128`` data bank       16            16.72 x 84  22,472
``fakeram7_256x32`` metadata copy   2             8.36 x 42   702
Macros                                                        23,174
Standard cells, first synthesis     90,955                    13,055
at 192 tags
The same, every flop counted as                               15,252
the scan flop that replaces it
Cells and macros                                              38,426
==================================  ============  ==========  ==========

The floorplan script sizes the core from the cell area with every flop counted
as its scan flop. The target holds for the routed layout, whose clock tree,
hold and repair buffers and taps add to the netlist's cells. On the first
routed layout they added 9.8%, so the script sizes for 1.10 times the scan
netlist's cells. At the RTL freeze the synthesized netlist has 90,112 cells,
15,266 um2 with scan flops, and the core is (15,266 x 1.10 + 23,174) / 0.53 =
75,408 um2. A 1.6:1 die with its long edges west and east and a 2.16 um core
margin is then 220.6 um wide and 353.2 um high, on the site and row grid.

The routed layout at the freeze holds 16,632 um2 of cells, 324 um2 of taps and
23,174 um2 of macros, 53.2% of its core. A 1.6:1 outline at exactly 53% of
that area has a core of 40,130 / 0.53 = 75,717 um2 and a die of 221.0 by
353.7 um, or 78,168 um2. That die, rounded up to 78,200 um2, is the
outline's goal, the largest die area that the sign-off run accepts. The
layout's die of 220.64 by 353.16 um is 77,923 um2. The area left to standard
cells is 52,234 um2 in that core, so the cells fill 33% of it, which leaves
room for the wide buses.

The leaf gates of release 1.2 leave 77,321 cells, 23,483 of them registers,
and 13,841 um2 with scan flops, so the script gives a core of
(13,841 x 1.10 + 23,174) / 0.53 = 72,451 um2 and a die of 216.32 by 346.14 um,
or 74,878 um2. The bank rows need a core of about 181 um (four pairs of
41.44 um, two back-edge splits and a centre gap of at least 14 um) against
the 212.0 um that the cell area gives, so the cells and not the macros set
the width. On the routed layout the cells grew by 1.125 from the scan netlist
and fill 53.5% of the core with the taps and macros (53.0% without the taps).
The same flow sized for 1.125 gave 52.9%, but its clock tree had 4.5 ps more
skew, so the factor stays at 1.10 (run record Clock tree with leaf gates).

Release 1.3 keeps the full adder out of synthesis (run record Timing models
of release 1.3), which gives 13,877 um2 with scan flops, so the core is
(13,877 x 1.10 + 23,174) / 0.53 = 72,526 um2 and the die 216.43 by 346.41 um,
or 74,974 um2.

Bank rows and centre band
-------------------------

Eight banks run along the south edge and eight along the north edge, in four
mirrored pairs per row. The two banks of a pair face each other across a
vertical channel of 8 um, so a pair is 2 x 16.72 + 8 = 41.44 um wide and four
pairs take 165.76 um. Two pairs stand against each side of the core, 0.54 um
apart so that the M4 pins and obstructions of their back edges keep their
spacing, and the 216.3 - 165.76 - 1.08 = 49.5 um between them form the middle
gap. In the north row
the gap holds the tag allocator's registers next to the tag port, and in the
south row the AHB-Lite side. The floorplan script stops if the gap
is narrower than 14 um, the narrowest gap whose rows take tap cells, which
happens below a core width of 179.8 um.

The two rows take 2 x 84 = 168 um of the 348.8 um core height, which leaves a
centre band 180.8 um high between them. After the 1 um halo on the band side of
each row, about 178 um of it is placeable.

Each channel holds the bank-side registers that drive and take the macro pins
of its pair, which are the write data, address and enables (138 flops per bank)
and the read data (128 flops per bank). These 532 flops take 194 um2, or 29% of
the 8 x 84 um channel. The write buffers of a pair (two entries of 136 bits per
bank with their valid bits and pointers, 552 flops, 201 um2) would take the
channel to 59% before any logic, so they sit in the centre band at the mouth of
the channel.

Bus demand
----------

The write bus carries five granule lanes (640 bits) from the ingress to every
channel, and each bank picks its lane. The read bus returns 128 bits from each
bank, 2,048 in all, to the release. In the band the horizontal layers M4 and M6
offer 180.8 / 0.048 = 3,767 and 180.8 / 0.064 = 2,825 tracks, and the two long
buses take about 41% of them at the east end of the band. Should that congest,
banks b and b+8 can share one read lane, because one beat never reads both of
them. The bank array would then drive zero from a bank not read and the
release would OR each pair, which brings the read bus down to 1,024 bits.

Over a pair of banks the vertical layers M5 and M7 offer 41.44 / 0.048 = 863
and 41.44 / 0.064 = 647 tracks, which the macros do not block. The 640 write
bits and 256 read bits of the pair take 60% of them, and M3 inside the channel
adds 222 tracks.

Tag lifetime and read latency
-----------------------------

The read latency L is counted in eng_clk cycles from the cycle in which a
request is accepted to the cycle in which the first payload beat of its read
arrives. A read that brings b_in beats in and sends b_out beats out keeps its
tag for

   U = L + (b_in - 1) + 13 + (b_out - 1) + 2 = L + b_in + b_out + 13 cycles.

The terms are the latency, the rest of the payload beats, the completion to
release budget of the requirements, the rest of the release beats, and the
return of the tag. The tag returns when its last bank read is issued, which is
four cycles before its last beat reaches the port by the pipeline table below.
The rule for the implementation is that a tag must be back in the pool, free
to be offered, no later than the second cycle after its last release beat is
presented, which leaves the allocator six cycles from the last bank read. A
returned tag is in the pool at most two cycles after that read, and it is
offered when its t[3:0] class comes up in the allocator's rotation (section
Bank load).

At full rate the release sends one beat per cycle, so a read is issued every
b_out cycles and U / b_out tags are in use. Full rate therefore needs
NUM_TAGS x b_out >= U. For 256-byte reads (b_in = b_out = 4) that gives

   L <= 4 x NUM_TAGS - 21 cycles.

Beyond that bound the release runs at 4 x NUM_TAGS / U beats per cycle.

========  ==============  ==============  ==================
NUM_TAGS  Bound on L,     Bound on L,     Rate at 1,000 ns,
          256-byte reads  128-byte reads  256-byte reads
========  ==============  ==============  ==================
192       747 cycles      367 cycles      75.2%
224       875 cycles      431 cycles      87.8%
256       1,003 cycles    495 cycles      100%
========  ==============  ==============  ==================

At 1.0 GHz a cycle is 1 ns, so 256 tags hold full rate up to 1.003 us, three
cycles more than the requirement, and every accepted ``NUM_TAGS`` holds it at
700 ns with at least 47 cycles to spare. The bound assumes that the beats of a
read arrive back to back. Spreading them adds the spread to U, which is why the
1 us run returns each read's beats back to back and the interleaved workload
runs at 700 ns. In half mode a cycle is 2 ns and the link brings half the
bandwidth, so the bound in nanoseconds doubles.

Metadata port budget
--------------------

Each metadata copy is single ported. The ingress copy serves one write (the
request) and one read (the first completion) per read, and the release copy
one write and at most one read. A read therefore needs up to two cycles of
each copy. A read of more than 64 bytes takes at least two beats out, and every
such read, 128-byte reads among them, runs at full rate. A read of 64 bytes or
less takes one beat and runs at one read per two cycles, 50% of the beat rate.
This is a limit of the eighteen macros that the requirements fix. The
four-entry write queues let short bursts of longer requests through at one
per cycle.

The tag port takes a read of 64 bytes or less at most every other cycle,
which is the rate that the copies sustain. Taken faster, such reads would go
out in bursts: from a cold start the port would take one in every cycle until
the first completions arrived one read latency L later, and the ingress copy
would then serve those completions ahead of the queued writes and stop the
port. That pattern repeats with a period of about 2L, holds up to about L
reads in flight where an even rate needs L/2, and at L = 300 ties up every
one of the 192 tags in part of each period, while the ingress copy idles.
The release copy's reads, one for every read that moves up to third place,
come in the same bursts and fill its write queue, which stops the port too.
Spaced hand-outs keep both copies busy in every cycle, and the unaligned run
measures 50 per 100 cycles at 20, 150 and 300 cycles of latency on one and on
sixteen streams (commit 0a9e6cc).

Bank load
---------

Each bank takes one access per cycle, read or write. A 128-byte read at window
offset 8 covers bytes 8 to 135, that is granules 0 to 8. It writes nine
granules once each, and its two release beats read granules 0 to 4 and 4 to 8,
so granule 4 is read twice. That is 9 + 10 = 19 bank accesses per read, and at
full rate one such read leaves every two cycles.

============================  ======================  ===================
Case                          Busiest bank            Rate it allows
============================  ======================  ===================
Fixed mapping (bank g)        3 in 2 cycles           67%
Rotated, average              19 in 32 cycles         100%
Rotated, next tag differs     2k + 1 in 2k cycles     100%
                              over any k reads
Rotated, next tag equal       3 in 2 cycles           67% while it lasts
============================  ======================  ===================

The last two rows compare the tags of consecutive reads in t[3:0]. With the
fixed mapping, bank 4 of every read needs 1.5 accesses per cycle. With the
rotation and tags that take all sixteen values of t[3:0] in turn, each bank
sees 19 accesses in 32 cycles, 0.59 per cycle. When consecutive reads carry
tags that differ in t[3:0], a bank falls at most one access behind, which one
write-buffer entry holds, and it catches up during the seven reads of every
sixteen that do not touch it. Tags equal in t[3:0] in a row bring back the
fixed case.

The allocator therefore hands out tags by class, the class of a tag being
t[3:0]. It takes the first class after the class of the last tag offered, in
rotating order, that holds a free tag, and offers the lowest free tag of that
class. After an engine reset the first tag offered is tag 0. While the pool
holds a tag of every class, consecutive hand-outs step through all sixteen
classes. A lowest-free rule would not, because once the pool runs low, tags
go out in the order in which they came back, and a pair of equal classes in
that order repeats with every round of the tags. The unaligned run measures
the rate of one stream of such reads at 20, 150 and 300 cycles of read
latency.

Completion to release latency
-----------------------------

The last beat of a completion that ends a read reaches the first released beat
of that read within 13 cycles when nothing contends. Counting the beat on the
pins in cycle c, the stages are:

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
0, 1   c+1    Input registers at the west edge, always-on branch. Started bit,
              metadata read enable, scoreboard state and header checks without
              state.
2      c+2    Metadata word, place, Byte Count compare, subtract, zero detect,
              class, scoreboard write
3      c+3    Realignment rotate, merge with the held partial granule, bank
              steering
4      c+4    Bank write registers, SRAM write or write buffer, end of read to
              the bank array
5      c+5    Slot done to the stream lists
6      c+6    Complete bit at the head, arbiter picks a stream head and its
              next beat
7      c+7    Bank reads, up to five banks, tag return at the last beat
8      c+8    Macro read data
9      c+9    Read data registers, granule rotation
10     c+10   Repacking registers, shift to byte lane 0, lanes beyond the end
              set to zero
11     c+11   Output register at the east edge, first beat on the pins
=====  =====  =================================================================

The first released beat is on the pins 11 cycles after the last completion
beat, 10 after the input registers take it and 7 after the end of the read
reaches the bank array, within the 13 cycles of the requirements. The other
two cycles are kept for a write-buffer cycle before the slot is complete and
for one register stage that placement may prove necessary on the long buses.
Contention means an earlier read of the same stream not yet released, another
stream's beat taking the cycle, a bank whose write buffer is busy, a pause, or
``rel_ready`` low.

Clocks
======

Clocks and modes
----------------

============  =========================  =============  ==========
Clock         Source                     Period         Modes
============  =========================  =============  ==========
``lnk5_clk``  port, west                 1.0 ns         full, half
``lnk4_clk``  port, west                 2.0 ns         full, half
``eng_clk``   output of ``u_clk_mux``    1.0 ns (full)  full, half
                                         2.0 ns (half)
``fab_clk``   port, south                2.5 ns         full, half
``scan_clk``  port, south                10.0 ns        shift
============  =========================  =============  ==========

The mode names are ``full``, ``half`` and ``shift``. In shift the link clocks
reach only the multiplexer's own registers, and they keep their own periods
of 1.0 and 2.0 ns there, with the shift mode's uncertainty, so that those
registers stay constrained. The uncertainty is 3% of
each period for setup and 8 ps for hold.

Case analysis
-------------

============================  ====  ====  =====
Pin                           full  half  shift
============================  ====  ====  =====
lnk5 enable of ``u_clk_mux``  1     0     free
lnk4 enable of ``u_clk_mux``  0     1     free
``scan_mode``                 0     0     1
``scan_en``                   0     0     free
============================  ====  ====  =====

The case values on the multiplexer are set on its synchronized enables, and
one link clock reaches eng_clk in each functional mode. In shift only
``scan_mode`` is set. Leaving ``scan_en`` free times shift and capture
paths together at 10 ns, so hold between the eng_clk and fab_clk trees is
checked and repaired in that mode.

Crossings
---------

The link clocks, eng_clk and fab_clk are asynchronous to one another. Every
crossing between them passes through a ``cre_sync`` or a handshake whose data
are held while the request crosses. Crossings are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never by
clock groups. The bound is one period of the faster clock of the pair, so that
held data settle before the synchronized request can be seen. The
asynchronous inputs ``rate_sel``, ``eng_rst_n`` and ``pause_req`` are bounded
the same way to the first stage of their synchronizers. No multicycle path is
planned inside a clock.

Clock tree structure
--------------------

The eng_clk tree is, in order:

#. the ``lnk5_clk`` and ``lnk4_clk`` pins at the middle of the west edge, and
   one strong low-threshold buffer beside each pin
#. a trunk from each buffer to the centre of the band, about 105 um, routed
   on the upper layers by the router
#. the glitch-free multiplexer ``u_clk_mux``
#. the scan multiplexer ``u_scan_mux_eng``
#. the always-on branch ``clk_aon`` and six root gates, ``u_gate_ing``,
   ``u_gate_sb``, ``u_gate_lst``, ``u_gate_bank``, ``u_gate_rel`` and
   ``u_gate_meta``, placed together at the centre of the band
#. one distribution tree per branch

The fab_clk tree runs from its pin at the middle of the south edge through
``u_scan_mux_fab`` to the fabric side of ``cre_regs``. The placer puts most of ``cre_regs`` in
the north middle gap, beside the tag allocator.

Insertion and skew
------------------

The insertion delay of eng_clk is at most 350 ps through the multiplexer in
both functional modes, at the slow corner with the 5% derate. It is budgeted
as follows.

===========================================  ======  =======
Segment                                      Budget  Arrival
===========================================  ======  =======
Input buffer and trunk to the centre         60 ps   60 ps
Link multiplexer and scan multiplexer cells  40 ps   100 ps
Root gate                                    30 ps   130 ps
Distribution tree above the leaves           134 ps  264 ps
Leaf gate, or buffer of an ungated leaf      63 ps   327 ps
Margin                                       23 ps   350 ps
===========================================  ======  =======

The distribution tree of release 1.1 was budgeted at 180 ps with a leaf
buffer at its end. On the routed layout of release 1.1 the leaf buffer and its
wire take 44 ps of the 172 ps between the root gate and the latest sink, so
46 ps of the 180 ps are the leaf. A leaf gate takes the place of a leaf
buffer and is estimated at 17 ps more, which gives 327 ps. The tree builder
balances gated and ungated sinks, so the leaf of an ungated sink takes the
same row. A probe of the kit's gate at the load of a full slice puts it 28 to
35 ps above a leaf buffer at the same load, which would leave 5 to 12 ps of
margin (run record Leaf clock gating before the change). The limit is judged
on the routed layout by ``make measure``.

The distribution tree reaches from the centre of the band to the far corners
of the channels, about 100 um across and 157 um along the core. Skew is held
within 80 ps over every eng_clk sink, the SRAM clock pins included. The SRAM
control pins face the band, so the macro clocks are among the nearer sinks.
The port budgets count from the mean arrival of the capturing or launching
clock at the block's registers, which the chip balances against the
controller's and the hub's trees within the insertion limit.

The tree builder can leave a lockup latch alone on a leaf buffer, which then
drives a single pin and clocks the latch about 20 ps ahead of every other
sink. After the tree is built, each such latch is moved to the nearest leaf
below the same root gate or scan multiplexer that drives registers alone, and
its buffer is removed. A leaf that feeds leaf gates is passed over, since it
is clocked a gate and a buffer ahead of the registers.

The tree builder balances the branches by arrival time and puts each leaf gate
where a leaf buffer would stand, so a gated register lies one leaf gate and
one buffer below the level at which an ungated register has its leaf buffer,
and takes the edge up to about 13 ps later. Most of the spread of late
arrivals lies between leaves inside each region of the core, not between
branches or regions.

The skew is the spread of late arrivals plus the gap between the late and the
early arrival of the earliest sink. That gap is 45 to 51 ps at this insertion
delay. The 5% derate on each side gives a tenth of the sink's path, and the
Liberty input capacitance ranges give about 20 ps more, because the early
arrival takes the low end of every pin's range and each stage then drives a
lighter load with a sharper edge. A spread within 30 ps leaves the 80 ps limit
to the tree as built, and about 22 ps would be needed for 72 ps of skew. The
clock tree stage reads the spread of late arrivals over every eng_clk sink on
the placement's wires and fails above 45 ps, the spread above which the
balance after routing would have more to recover than it has been seen to
(87.1 ps to 76.0 ps on release 1.3's tree).

After detailed routing the leaves that the tree builder left far ahead of the
rest are held back. The routed wires are extracted and the slow
corner alone is timed, so that each register's early arrival is that
corner's. A leaf whose earliest register takes the edge more than 75 ps
before the latest late arrival gets one more buffer (``BUFx4_ASAP7_75t_SL``)
ahead of its leaf driver, placed beside it, and the nets that changed are
routed again. Such a buffer delays its leaf by 20 to 26 ps late. A leaf that
would then pass the latest arrival keeps its place, and a buffer that makes
its leaf the latest is taken out again. Up to four rounds run. A delayed leaf
takes the edge later at its registers, so a scan path into it from a
register of a neighbouring slice can miss hold at the fast corner. The ends
under the flow's hold margin of 10 ps at the fast corner are therefore
repaired on the extracted wires after the balance, with both corners loaded.

The insertion delay counts from the edge at the link clock pin to the latest
sink, as the timed clock path gives it. On the routed layout of release 1.5 it
is 323.4 ps in full and 318.7 ps in half, with 77.5 and 75.8 ps of skew after
the balance after routing, which keeps 37 buffers; before it the balance reads
85.5 ps (``make measure-clock``, run record Engine clock tree of release 1.5).
The late arrivals spread over 37.8 ps at the clock tree stage and over
29.6 ps on the final layout.

Root-gate enables
-----------------

Each root gate has an enable flop on the always-on branch whose input is the
OR of the synchronized engine reset and the wake term of the units behind the
gate. The flop's value during cycle n lets edge n+1 through, so a unit raises
its wake one cycle before any of its registers must change. The enable travels
from its flop, a sink of the tree, to the gate, which sits before the tree.
The latest launch is at 327 ps, or 343 ps with the late derate, and the gate
takes it at its clock pin at 100 ps, or 95 ps with the early derate. With the
uncertainty of 30 ps the enable has 1,000 + 95 - 343 - 30 = 722 ps in full,
less the gate's setup, so about 700 ps. In half it has 1,692 ps less setup.
The enable pin of every root gate is driven straight from its flop, and the
wake logic runs in the cycle before, as an ordinary one-cycle path. A gate's
wake is the OR of the wakes of its own units and of the units that feed them,
and with nothing outstanding and no port activity every wake is 0.

The tag allocator and the stream lists share ``clk_lst``, whose wake includes
``req_valid``. A request is therefore taken only if ``req_valid`` was also 1 at
the previous edge, which makes sure that the gated clock runs at the edge that
takes the request. The two registered terms of ``req_ready`` that follow the
request and the configuration (the stream term and the tag limit term) are
clocked by the always-on branch, because the first edge with ``req_valid`` at 1
is the one at which ``clk_lst`` is still stopped. The first request after a
cycle with ``req_valid`` at 0 waits one cycle, and a requester that holds
``req_valid`` at 1 can still have a request taken in every cycle while every
stream has room and each request taken is longer than 64 bytes.

Leaf clock gates
----------------

Every register group of 16 bits or more that loads under one condition and
otherwise holds its value is clocked through leaf clock gates, in place of a
hold multiplexer that feeds its output back. The wrapper ``cre_gated_reg``
cuts a group of W registers into ceil(W / 32) slices with the bits split
evenly, and gives each slice its own ``cre_leaf_gate``, which holds one
``ICGx2_ASAP7_75t_SL``. Before the clock tree is built the layout gives every
leaf gate the size of the root gates (``ICGx4_ASAP7_75t_SL``), because an
``ICGx2`` driving a full slice exceeds the clock slew limit at the typical
corner. The tree builder puts one buffer behind each leaf gate and balances
the gate's clock pin against the other sinks. A slice is about one leaf buffer's load, so a group
that runs along an edge (the ingress input registers along the west pins, the
skid entries and the output register along the east pins) has gates along its
length, and the tree builder balances the gated sinks against the ungated
ones. Every slice of a group takes the same enable, which is the condition
that selected the load input of the multiplexer it replaces, so each register
holds the same values in every cycle as before.

The gate's latch is open while its clock is low, so the enable must settle
before the rising edge at the gate's clock pin. That edge comes one leaf gate
delay before the edge at the registers, which an enable path loses against an
ordinary register-to-register path. Every leaf gate takes ``scan_en`` on its
test enable, so every slice is clocked in shift.

A group whose registers have a synchronous reset takes the reset of its own
domain into its enable, and selects its reset value on its data: ``rst`` on the
eng_clk branches, and ``fab_rst``, which is ``ahb_hresetn`` inverted, on
``clk_fab``. The reset of the other domain never reaches a leaf enable, and a
group without a reset takes no reset term.

The table lists the gated groups. Groups of the same form are one row, with
their count. The enable column gives the share of cycles in which the enable
is 1 in the workload run, T1 of the group's enable net over the run's
3,000-cycle window in ``make measure-activity`` on the RTL of release 1.2,
with the mean and the range over the groups of the row.

.. list-table::
   :header-rows: 1
   :widths: 11 22 6 6 6 19 8 8 14

   * - Unit
     - Registers
     - Width
     - Groups
     - Slices each
     - Enable
     - Reset term
     - Branch
     - Enable high in the workload
   * - Ingress
     - input registers (``u_beat_q``): ``cpl_data`` and the header fields
       ``cpl_q_tag``, ``cpl_q_lower_addr``, ``cpl_q_status``,
       ``cpl_q_byte_count``, ``cpl_q_length``
     - 552
     - 1
     - 18
     - ``cpl_valid``
     - none
     - ``clk_aon``
     - 100.0%
   * - Ingress
     - held partial granule (``u_held``)
     - 96
     - 1
     - 3
     - ``sb_beat_valid``
     - none
     - ``clk_ing``
     - 100.0%
   * - Scoreboard
     - context of the open completion (``u_ctx``)
     - 29
     - 1
     - 1
     - ``beat_sop``
     - none
     - ``clk_sb``
     - 61.8%
   * - Bank array
     - write buffer entries 0 and 1 of each bank (``u_buf0``, ``u_buf1``),
       tag and granule
     - 136
     - 32
     - 5
     - ``enter`` and the write pointer
     - none
     - ``clk_bank``
     - 3.6% (3.2 to 4.0)
   * - Metadata store
     - write queue entries of each copy (``u_entry``), word and tag
     - 28
     - 8
     - 1
     - ``alloc_valid`` and the tail
     - none
     - ``clk_meta``
     - 6.2%
   * - Tag allocator
     - request to the lists and copies (``u_alloc_q``)
     - 29
     - 1
     - 1
     - ``take``
     - none
     - ``clk_lst``
     - 25.0%
   * - Stream lists
     - head tag and metadata of each stream (``u_head``)
     - 28
     - 16
     - 1
     - load from the second or from the request
     - none
     - ``clk_lst``
     - 1.6% (1.1 to 2.0)
   * - Stream lists
     - metadata of the second of each stream (``u_sec_meta``)
     - 22
     - 16
     - 1
     - ``sec_meta_load``
     - none
     - ``clk_lst``
     - 1.6% (1.1 to 2.0)
   * - Stream lists
     - metadata of the third of each stream (``u_third_meta``)
     - 20
     - 16
     - 1
     - ``third_meta_load``
     - none
     - ``clk_lst``
     - 1.6% (1.2 to 2.0)
   * - Release
     - next beat plan of each stream (``u_plan``): mask, rotate, last
     - 21
     - 16
     - 1
     - pop, grant or plan not valid
     - none
     - ``clk_rel``
     - 6.2% (4.5 to 8.2)
   * - Release
     - last grant (``u_last_grant``)
     - 16
     - 1
     - 1
     - ``issue``
     - ``rst``
     - ``clk_rel``
     - 99.8%
   * - Release
     - bank read stage (``u_read``): read address, beat fields, freed tag
     - 50
     - 1
     - 2
     - ``issue``
     - none
     - ``clk_rel``
     - 99.8%
   * - Release
     - skid entries (``u_entry``)
     - 533
     - 5
     - 17
     - ``pack_valid`` and the write pointer
     - none
     - ``clk_rel``
     - 20.0% (entry 0 99.8%, the others 0%)
   * - Release
     - output register (``u_out``): ``rel_data``, ``rel_tag``,
       ``rel_stream``, ``rel_last``
     - 530
     - 1
     - 17
     - ``load``
     - none
     - ``clk_rel``
     - 99.8%
   * - Registers, fabric side
     - timeout tick (``u_timeout_q``)
     - 16
     - 1
     - 1
     - AHB-Lite write of the register
     - ``ahb_hresetn``
     - ``clk_fab``
     - 0.0%
   * - Registers, fabric side
     - held data of a configuration round (``u_hold_q``)
     - 190
     - 1
     - 6
     - ``launch``
     - none
     - ``clk_fab``
     - 12.5%
   * - Registers, fabric side
     - copies of the counters (``u_copy_count_q``)
     - 16
     - 4
     - 1
     - clear, or ``done`` without a pending clear
     - ``ahb_hresetn``
     - ``clk_fab``
     - 12.5%
   * - Registers, fabric side
     - copies of the outstanding and retired counts (``u_copy_status_q``)
     - 18
     - 1
     - 1
     - ``done``
     - ``ahb_hresetn``
     - ``clk_fab``
     - 12.5%
   * - Registers, engine side
     - configuration in force (``u_cfg_q``)
     - 186
     - 1
     - 6
     - ``apply``
     - ``rst``
     - ``clk_aon``
     - 0.0%
   * - Registers, engine side
     - event counters (``u_count_q``)
     - 16
     - 4
     - 1
     - clear, or an event below saturation
     - ``rst``
     - ``clk_aon``
     - 0.0%
   * - Registers, engine side
     - counter and status snapshot (``u_snap_q``)
     - 82
     - 1
     - 3
     - ``capture``
     - none
     - ``clk_aon``
     - 5.0%

The fabric-side shares are of fab_clk cycles. In all there are 129 groups of
10,619 registers behind 385 leaf gates. The synthesized netlist holds the 385
gates and 10,617 of the registers: synthesis removes ``last_grant[15]``, which
no logic reads, and the top bit of the context's end granule, as it did in
release 1.1.

Groups narrower than 16 bits keep their hold multiplexers. The groups that
load in every cycle (the bank write and read data and the ingress and release
stage registers) are not gated in this release. They have no multiplexer, so
gating them by their valid would save clock power only and no cells.

Expected effect of the leaf gates
---------------------------------

The synthesized netlist of release 1.1 has 14,611 registers with a hold
multiplexer and 2,329 whose own output reaches D one cell further back, 9,939
and 582 of them in the groups above. The synthesized netlist of this release
has 5,685 and 864. The idle ratio and the SLVT share are derived from the
routed layout and the activity of release 1.1, as follows
(run record Leaf clock gating before the change).

=============================  ===============  ===============  ===============  =====
Figure                         Release 1.1,     Release 1.2,     Release 1.2,     Limit
                               measured         expected         measured
=============================  ===============  ===============  ===============  =====
Workload standard-cell power   56.270 mW        44.5 mW          49.045 mW
Idle standard-cell power       2.662 mW         1.19 mW          1.493 mW
Idle ratio                     4.7%             2.7%             3.0%             15%
SLVT share                     2.7% of 103,692  3.2% of about    4.8% of 92,360   35%
                               cells            94,000 cells     cells
=============================  ===============  ===============  ===============  =====

The expected figures are estimates. They take the release 1.1 clock tree above
the leaves, its repair buffers and its placement, and a probe of the leaf
gate's power. The idle ratio falls because the gated groups on the always-on
and fabric branches stop their clocks in idle too. The SLVT share rises
because the multiplexers removed are RVT and LVT cells and the leaf gates are
SLVT. ``make measure`` on the routed layout of this release gives the
figures that are judged. The measured workload power falls less than expected
because each leaf gate is an ``ICGx4`` with a buffer behind it in the layout
and the combinational power rose, and the SLVT share rises more because
repair added SLVT cells (run record Release 1.2).

Rate switch
-----------

The multiplexer is a four-phase handshake between its two halves, in which the
lnk5_clk half decides and the lnk4_clk half follows. Only the lnk5 half
synchronizes ``rate_sel``, through S_m stages. For half rate it lowers its own
enable and raises a grant on the same falling edge of lnk5_clk. The grant
reaches the lnk4 half through S_m stages, and the lnk4 enable follows it on the
falling edge of lnk4_clk. The lnk4 enable is also the acknowledge, and returns
to the lnk5 half through S_m stages. For full rate the lnk5 half takes the
grant back once it sees the acknowledge high, and raises its own enable once
it sees the acknowledge low with no grant out. The flops are as follows,
with rate5 and ack the outputs of the two synchronizers of the lnk5 half.

================================  ========  =====  ==================================
Flop                              Clock     Edge   Next value
================================  ========  =====  ==================================
``u_rate5_a``, ``u_rate5_b``      lnk5_clk  rise   ``rate_sel``, two stages (rate5)
``u_en4_a``, ``u_en4_b``          lnk5_clk  rise   lnk4 enable, two stages (ack)
``u_grant``                       lnk5_clk  fall   majority of grant, rate5 and not ack
``u_en5``                         lnk5_clk  fall   not rate5, not grant and not ack
``u_grant_a``, ``u_grant_b``      lnk4_clk  rise   grant, two stages
``u_en4``                         lnk4_clk  fall   grant after ``u_grant_b``
================================  ========  =====  ==================================

The two enables are never high together, whatever ``rate_sel`` does:

* The grant and the lnk5 enable are never high together, because both change
  on the same edge, the grant's next value is high only with rate5 or the
  grant high, and the lnk5 enable's next value only with both low.
* A grant, once raised, stays high until the acknowledge is seen high, so the
  lnk4 half takes every grant. The lnk4 enable then rises once and falls once
  for each grant, after the grant has fallen.
* A grant is raised only while the acknowledge is seen low, so an acknowledge
  seen high afterwards belongs to that grant, and seen low after the grant has
  fallen it shows that the lnk4 enable has fallen. It stays low until the next
  grant, which the lnk5 half raises only as its own enable falls.

A change of ``rate_sel`` back within a switch therefore never cuts the
handshake short. It completes, and the multiplexer then follows the last
value. ``make proof-clk-mux`` proves the exclusion on the multiplexer's RTL,
with behavioural models of its cells, for every order of the edges of the two
clocks and the changes of ``rate_sel``, whatever their periods. The flops start
anywhere and ``rate_sel`` is held until each half has taken three rising
edges twice in turn, as at power-up, and is free after that. The proof also
reaches a switch to lnk4_clk and back after that start, and it fails on the
multiplexer of release 1.4, in which each half synchronized ``rate_sel``
itself. Each enable changes only while its own clock is low, so every high
phase of eng_clk is a whole high phase of one link clock, every low phase
lasts at least a whole low phase, and no pulse is shorter than half a lnk5_clk
period.

T_5 and T_4 are the periods of lnk5_clk and lnk4_clk. A level reaches the
last stage of a synchronizer within S_m periods of the receiving clock and the
falling-edge flop that acts on it half a period later.
A grant can still be raised (S_m - 0.5) x T_5 after the last change of
``rate_sel``, on the value before it. It must then be acknowledged, taken back
and seen low again, two crossings each way, before the lnk5 enable rises, and
the first rising edge of lnk5_clk follows half a period later. From the last
change of ``rate_sel`` to the first edge of the selected clock at most

   T_sw = S_m x T_5 + (2 x S_m + 1) x (T_4 + T_5)

elapses, which is 2 + 15 = 17 ns at S_m = 2. A single change takes at most
(S_m + 0.5) x (T_5 + T_4) + T_4 / 2 = 8.5 ns to half rate and
(S_m + 0.5) x (2 x T_5 + T_4) + T_5 / 2 = 10.5 ns to full rate. The
infrastructure RTL fixes S_m. The controller keeps ``pause_req`` high for at
least T_sw after the last change of ``rate_sel``, as the cre Interface
Specification, section Pause and rate switch, requires.

The multiplexer's own registers are not scan flops and take no reset. A reset
of the handshake could take a grant back before the lnk4 half had acted on
it, because ``rate_sel`` may change while ``eng_rst_n`` is low, so eng_clk
keeps running through an engine reset, which needs clock edges because every
register is reset synchronously. From any state of its nine flops, with
``rate_sel`` steady, the multiplexer settles to the selected clock within
T_sw, which also bounds its start at power-up. Both enables can be high
together only during that start, while ``eng_rst_n`` is held low. The start
needs ``rate_sel`` steady. A start with stale bits in both synchronizers can
otherwise let a grant be taken back on a stale acknowledge, and changes of
``rate_sel`` at the wrong moments can repeat that, so the cre Integration
Notes, section Resets, hold ``rate_sel`` steady at power-up. The
handshake keeps an unknown start unknown in a four-state simulation, so the
project's four-state simulations give its flops a random start.

``make mux-sim`` runs the multiplexer alone with lnk5_clk at 1.0 ns and lnk4_clk
at 2.0 ns. At 16 phases of lnk4_clk and from either rate it makes a single
change and changes that are reversed 1.0 to 6.0 ns later in steps of 125 ps,
then random bursts of two to five changes, and it loads every state of the
nine flops at four phases and either rate. With seed 1 it saw both enables
high together only within a start and no clk_out phase under 0.5 ns in 2,856
scenarios, a longest switch of 14.85 ns after a reversal (8.70 ns after a single
change) and starts that settled within 14.75 ns, with both enables high at
most 6.25 ns after the start.

Resets
======

Configuration handshake
-----------------------

The fabric side sends the whole configuration to the engine in rounds of a
four-phase handshake with held data, one round after another without pause. A
round starts when the fabric side loads its held data register and raises its
request. The engine takes the held data when it sees the request and raises
its acknowledge, the fabric side then lowers its request, and the engine lowers
its acknowledge. The engine applies the data when a configuration write is
pending in that round or when it holds no configuration. Each round also
carries the counter clears and brings back a copy of the counters and STATUS.
The held data register and the engine's held copy of the counters load only at
the start of a round and are cleared by no reset, so a reset on one side never
changes data that the other side may be sampling.

After an engine reset the engine acknowledges the first round that it takes
without applying its configuration, because that round's held data may have
been loaded before a write made during the reset. It applies the next round,
which the fabric side can start only after the reset has ended. The first
round's counter clears and its copy of the counters are used as in any round.

The limit and stream terms of ``req_ready`` are registered from the
configuration and the tag counts, so they follow a new configuration one cycle
after the engine applies it. After an engine reset ``req_ready`` stays 0 until
they do, so that a write made during the reset is in force for the first
request that the engine takes.

With S synchronizer stages each way, a crossing of the request or the
acknowledge takes at most S + 2 cycles of the receiving clock, counting the
asynchronous sampling and the register that acts on it. At S = 2:

* A round takes at most R = 2 x (S + 2) x (T_eng + T_fab), which is 28 ns in
  full and 36 ns in half.
* A configuration write is in force at the tag port at most T_fab + R +
  (S + 3) x T_eng after its data phase, the R being that of a round already in
  flight, which is 35.5 ns in full and 48.5 ns in half.
* After an engine reset ``req_ready`` can rise at most 2R + (S + 3) x T_eng
  after the synchronized reset falls, for a request offered since the cycle
  before, which is 61 ns in full and 82 ns in half. The round in flight ends
  within R, the next round's request reaches the engine within (S + 2) x T_eng
  and is acknowledged without being applied, the round after it is applied
  within a further R, and the registered terms of ``req_ready`` follow one
  cycle later.
* A counter or ``STATUS`` read returns a value that the engine held at most
  R + (S + 2) x T_fab before the read, 38 ns in full and 46 ns in half.

These bounds hold while eng_clk runs at one rate. A rate switch during a round
adds its eng_clk gap, at most T_sw (section Rate switch), and the rest of the
round runs at the new rate. A fabric reset in the time of the third bound adds
its own length and the hold-off after it (section Fabric reset).

Engine reset
------------

``eng_rst_n`` is the controller's link reset, asserted only together with the
transaction layer's own reset, which discards every outstanding read. It is
synchronized by ``u_rst_sync`` on the always-on branch into ``rst``, an active
high synchronous reset for all engine logic. Registers use synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. ``rst`` is ORed into
every root-gate enable ahead of its flop, and a reset reaches every register
even from idle.

The reset must last long enough for the engine's own logic, counted in cycles
of the slowest eng_clk, which is 2.0 ns in half:

#. The reset synchronizer passes the low level in S = 2 cycles, which also
   cover the cycle that the first stage can miss when the pulse begins.
#. The gate-enable flops take ``rst`` and open every root gate in 1 cycle.
#. Every register behind a gate takes ``rst`` in F = 1 cycle.

F = 1 holds because ``rst`` is wired to every state and valid register
directly, and registers without reset are qualified by a valid register that
has one. A register stage added in the reset fan-out adds one cycle to F. The
engine's synchronizers need no reset, because the S cycles of the first step
also flush them. These steps take (S + 1 + F) x 2.0 = 8 ns.

The reset must also outlast the configuration round in flight. The engine
lowers its acknowledge at the first edge of the reset. Before the reset ends,
the fabric side must have seen that, ended its round and started the next, and
the new request must have reached the engine. A request still in the engine's
synchronizer when the reset ends would be taken while the fabric side reloads
the held data, and although the engine does not apply that round, it takes
its counter clears and returns its copy of the counters. This takes at most
(S + 3) x T_fab + (S + 2) x T_eng, which is 20.5 ns in half, and the pulse can
lose one eng_clk cycle to sampling, so the round needs 22.5 ns.

The infrastructure RTL fixes S and sets the length at 16 cycles of the
slowest eng_clk, which covers both needs. The rule is

   eng_rst_n low for at least 16 x 2.0 ns = 32 ns,

and for at least 32 + 17 = 49 ns after the last change of ``rate_sel`` that it
overlaps and after the link clocks start at power-up, because eng_clk can
pause for up to T_sw then.

Fabric reset
------------

``ahb_hresetn`` is the fabric's bus reset, deasserted on a fab_clk edge and
timed as an AHB-Lite input. It is used directly as the synchronous reset of
the fabric side, without a synchronizer, so a write in the first cycle after
it is taken. One fab_clk edge with ``ahb_hresetn`` at 0 resets every
fabric-side register except the held data.

The reset also ends a round in flight by lowering the request, and the engine
can still take that round while the old request remains in its synchronizer,
for up to (S + 1) cycles of the slowest eng_clk, 6 ns. The held data must not
change in that time. The fabric side starts no round at an edge with
``ahb_hresetn`` at 0, and the reset covers that time, so the rule is

   ahb_hresetn low for at least 3 fab_clk cycles, 7.5 ns.

Where the reset overlaps a rate switch, eng_clk can stop for up to T_sw
(17 ns, section Rate switch), which adds to that time, so the engine can take
the cut round until 23 ns after the reset's first edge. Its acknowledge of that
round falls one eng_clk cycle later, at most 8 + 17 = 25 ns after the first
edge. The fabric side's synchronizers take
no reset, and three cycles do not flush that acknowledge from the acknowledge
synchronizer. A round started right after the reset could be ended early by it,
and the next round would then reload the held data while the engine could still
take the early one. The fabric side therefore starts no round in the nine
fab_clk cycles after the reset either (``after_reset_q``). At the minimum
length the first round can start 12 x T_fab = 30 ns after the reset's first
edge, after the last capture of the cut round. An old acknowledge is sampled at
25 ns at the latest and reaches the start condition S edges later, by 30 ns,
where it holds the first round back instead of ending it. A round cut by either
reset is therefore taken whole or not at all. A configuration write in the
first cycle after the reset is in force within the second bound of section
Configuration handshake, counted from the end of the hold-off instead of its
data phase: R + (S + 3) x T_eng after the hold-off ends, at most 63 ns in full
and 76 ns in half after the reset's first edge at the minimum length.

``make regs-sim`` checks this on the RTL of ``cre_regs`` in full and half, over
16 eng_clk phases, with fabric resets of 3, 4, 6 and 10 edges whose first edge
falls in each of 17 fab_clk cycles from the start of a round, each with eng_clk
running and stopped for 17 ns from the reset's first edge, with prompt
synchronizers and with first stages that take every change of the request and
the acknowledge just under one cycle of their own clock late, and with a
configuration write in the first cycle after each reset. It fails when the held
data change while the engine's synchronized request is 1 or at an edge with
``ahb_hresetn`` at 0, when the counter snapshot changes while the fabric side's
synchronized acknowledge is 1, or when the engine does not end on the
registers' configuration. It does not reach an acknowledge that falls exactly
at a fab_clk edge, so it would also pass with a hold-off of eight cycles, and
the ninth rests on the derivation above. With seven it fails.

Floorplan
=========

Outline and rows
----------------

The core is 216.3 by 348.8 um at the RTL freeze, with the
long edges west and east and a margin of 2.16 um to the die edge. The bank
rows and the centre band are as derived above. Bank instances are found by the
name of their macro and the bank number in their instance path, so the
floorplan script needs no fixed instance list.

================================  ===============  ===========  =============
Macro                             Place            Orientation  Pins face
================================  ===============  ===========  =============
North row, west bank of a pair    north edge       R180         channel
North row, east bank of a pair    north edge       MX           channel
South row, west bank of a pair    south edge       MY           channel
South row, east bank of a pair    south edge       R0           channel
Ingress copy ``u_meta_ing``       band, 15 um in   MY           east
                                  from west edge
Release copy ``u_meta_rel``       band, 15 um in   R0           west
                                  from east edge
================================  ===============  ===========  =============

The macro pins lie on M4 along one long edge, read data at the far end, write
data in the middle and address, enables and clock at the near end. Banks 0 to
7 form the south row, west to east, and banks 15 to 8 the north row, west to
east, so that banks next in number stay close. The metadata copies stand
15 um inside the edges so that the pins in front of them keep M4.

The band holds, from west to east, the input registers and the ingress, the
scoreboard and tag allocator in the middle below the tag port, and the stream
lists and release with the output registers at the east edge. The clock
multiplexers, root gates and gate-enable flops sit at the centre. The tag
allocator's registers, with the registers behind ``req_ready``, are placed in
a region at the top of the north middle gap next to the tag port pins, so that
the port paths stay short. The rows in the channels are narrower than 14 um,
so the floorplan script places their tap cells itself, because the stock tap
insertion leaves such rows beside a macro without taps.

Each bank's two write buffer entries and the cells that drive its write data
pins are placed in a region of the band directly above (south row) or below
(north row) the bank, as wide as the bank and as deep as those cells' area at
45% fill. The write data then reaches the pins over its own bank. The read
data registers of the pair at the west end of each row (banks 0 and 1, 14 and
15) are placed in the same regions, because their read data would otherwise
cross the pin edges of the next pair on its way to the release. Over a bank,
M6 is the only horizontal layer, so a net that crosses another bank's pin edge
takes an M6 track from that bank's pin access. The buffers' valid bits and
pointers, the ingress's write registers and the other read data registers are
placed freely.

Pins
----

=====  ======  ====  ==========================================================
Edge   Layer   Pins  Placement
=====  ======  ====  ==========================================================
West   M4      617   ``cpl_*`` over the band span, link clocks and the four
                     asynchronous controls at mid-height
North  M5      31    tag port over 24 um at the middle
East   M4      535   ``rel_*`` over the band span
South  M5      107   ``fab_clk``, AHB-Lite and scan over 60 um at the middle
=====  ======  ====  ==========================================================

The band span runs from 4 um above the south row to 4 um below the north row,
164.6 um, so the 617 west pins come to one pin per 0.27 um of M4. The north
and south pins cross the bank rows on M5, which the macros do not block.

Routing layers
--------------

Signals are routed on M1 to M7. M8 and M9 carry only the power mesh. The
macros block M1 to M4, so the buses cross the rows on M5 to M7.

The read buses of all sixteen banks meet in the release's selection logic, east
of the clock root, whose cells have up to eight inputs, and the read and write
buses of banks 4, 5, 10 and 11 cross the band there below their channels.
Global placement aims at 85% of the routing tracks instead of 100%, because
its own estimate ends a few percent above the aim and the clock tree and the
repairs after placement add wires. The ingress's bank write registers
(``bw_data``, 2,048 flops) are placed with two sites of padding on each side,
because they form one cluster west of the centre from which the write data of
every bank leaves, and packed there they overflowed an M4 edge. With these
and the bank regions above, global routing ends with no overflow (run records
Global routing overflow and Global routing overflow of release 1.3).

Power grid
----------

The grid has M1 and M2 rails on every cell row, M5 and M6 straps on a pitch of
5.4 um (the M6 straps 0.16 um wide, to leave the read buses tracks over the
banks), and an M8 and M9 mesh on a pitch of 10.8 um with the block's supply
pins on M9. M6 and M8 both run east to west, so sparse M7 straps on the mesh
pitch join them. The M5 straps also cross every macro and drop onto its M4
supply stripes. The stripes of a bank lie across its full width on a pitch of
0.768 um, so every M5 strap over a bank connects to it.

The core straps stop at the macro grid's halo around each macro. Above and
below the macros that halo is 0.2 um less than the distance to the nearest
cell row (0.85 um, since the band's first row above the south banks begins
1.05 um from them), so that every strap reaches past the first rail of the row
with room for its via. With the rows' own halo of 1 um the straps stopped one
rail short there, and the bottom VDD rail of that row was fed only along the
rail from the channels.

Static IR drop stays within 2.5% on each rail at the workload's power, which is
15.75 mV at 0.63 V. The block is flat, so the whole limit is its own. It is
budgeted as 4 mV in the M8 and M9 mesh and its vias, 6 mV in the M5 to M7
straps and 5.75 mV in the rails and macro stripes. The macros are taken at
3 mW per data bank and 1 mW per metadata macro, 50 mW in all, which is 79 mA
at 0.63 V, 38 mA of it in each bank row. The standard-cell power comes from
the workload run's activity. The sign-off run of release 1.4 measures 0.90% on VDD and
0.83% on VSS at the typical corner, both worst at the supply pins of the west
metadata macro.

Test
====

Every register except the multiplexer's own is a scan flop. Scan flops are
swapped in after the floorplan, and chains are stitched by location after a
first global placement. There are eight chains of about 3,000 flops each by
the register counts of the first synthesis, and the longest chain is at most
5% longer than the shortest. Each chain takes one region of the core, and both
ends lie near the south edge. A load takes about 30 us at 10 ns.

The fab_clk registers of a chain's region sit inside the chain, where they add
the least wire, so that both ends of every chain are on eng_clk, against which
the functional modes time the scan ports. A chain that passes between the
eng_clk tree and the fab_clk tree gets a lockup latch at each change, clocked
by the launching register's clock and open while it is low. The RTL freeze
layout has four, two in each of the two chains that hold fab_clk registers. The gated branches of eng_clk share one root and stay
within the 80 ps skew, so they need none between them. No chain ends on the
first stage of a synchronizer. Every root gate and leaf gate takes
``scan_en`` on its test enable. All branches run during shift, and in
capture the gates follow their enable flops, which are loaded through the
chains. ``scan_en`` gets its own buffer tree. The SRAMs are outside the
chains, and their contents are undefined after a scan test.

No path runs from one port to another in any mode, because ``req_ready``
comes from registers alone.

Power
=====

Idle is the link up in full, every clock running, no tag outstanding, no
activity on any port and the AHB-Lite bus idle. Then every wake term is 0,
every root gate is closed, and only the always-on branch runs. That branch
holds the ingress input registers, the synchronizers, the multiplexer's
control, the gate-enable flops, the engine side of the registers and the
pause logic. The fabric side runs on its own tree.

The idle standard-cell power, the clock tree included, must be at most 15% of
the workload's in full. About 900 registers are on the always-on branch. The
ingress input registers and the engine side's configuration, counters and
snapshot, 884 of them, sit behind leaf gates whose enables are low in idle,
apart from the snapshot's, which loads once in each configuration round. The
fabric side's timeout tick, held data and copies are gated in the same way on
``clk_fab``. Clock power near the root, the leaf gates and leakage
therefore make most of the idle figure. The ratio is computed from the power
of the idle run and the workload run on the routed netlist.

SLVT cells are at most 35% of all cells. RVT and LVT carry the design and SLVT
is kept for the paths that need it.

Macro enables
-------------

A macro is enabled only in a cycle in which it is written or read, and its
enabled cycles are the sum of the two. A data bank's chip enable is the OR of
its release read, a granule held in its write buffer and a granule arriving
from stage 4, and the held or arriving granule is written only in a cycle
without a read. A metadata copy's chip enable is the OR of its lookup and a
queued write, and the queue writes only in a cycle without a lookup. A lookup
that hits a queued write of the same tag still reads the macro, and the
forwarded word replaces the macro's output one cycle later.

Counted from a point at which the engine holds nothing in flight, the counts
of each macro are exact functions of the traffic at the ports:

=====================  ==================================  ==================================
Macro                  Writes                              Reads
=====================  ==================================  ==================================
Data bank b            every granule g of a completion     every granule g of a release beat
                       that reaches the banks, with        that is not an error beat, with
                       (g + t[3:0]) mod 16 = b             (g + t[3:0]) mod 16 = b
Ingress copy           one per accepted request            one per start of packet whose tag
                                                           has had no completion reach its
                                                           closing beat since its hand-out
Release copy           one per accepted request            one per tag that moves up to third
                                                           place in its stream list
=====================  ==================================  ==================================

A completion reaches the banks when its first beat finds its tag open and its
header passes the checks of the section Ingress. All its granules are then
written, from the granule of its place to the last granule before the next
block, or to the read's last granule for the last completion. If its beat
count disagrees with Length, only the beats before its closing beat are
written, four granules each, and a completion cut by the next start of packet
writes four granules for each beat that it sent. Every other completion writes
nothing. A release beat k of a read that starts at offset s covers granules
(s + 64k)/16 to (s + 64k)/16 + 3, one more if s is not a multiple of 16, and
the last beat ends at the read's last granule. An ended read's error beat
reads no bank.

Three counts cannot be exact from the ports alone, and the bench holds them
to bounds:

* A tag is read from the release copy when it moves up to third place, which
  happens only if at least three tags were ahead of it in its list when it
  was appended. A tag leaves its list at its last bank read, a few cycles
  before its last beat is on the pins. The count therefore lies between the
  requests that found at least three reads of their stream still waiting for
  completions and those that found at least three reads not yet fully
  released.
* A completion that meets the timeout of its tag writes its granules only if
  the engine takes it before the timeout ends the tag.
* Across an engine reset in mid-traffic, writes and reads in flight may or may
  not reach their macro. Bank writes then lie between those of the reads
  already released and all that were sent, bank reads between those of the
  beats taken by the hub and those plus every beat still due, metadata writes
  within four (the queue) of the accepted requests, ingress copy reads within
  two of the count, and release copy reads between zero and the upper count.

Root clock gates
----------------

Every root gate except the always-on branch closes when its units have nothing
left to do. Its enable flop takes the OR of the synchronized reset and the
wakes of the units that the gate serves and of those that feed them, and its
value during cycle n lets edge n+1 through (section Root-gate enables). Let
E0 be the eng_clk edge that takes the last port event: a completion beat, a
cycle with ``req_valid`` high, the hub taking the last release beat, a change
of the synchronized ``pause_req`` as ``pause_ack`` follows it, or the
application of a new configuration. A gate passes its last edge two edges
after the last cycle in which a wake that it serves is 1, and the last wakes
to end are these:

========================================  ======================================  ==================  =====
Last port event                           Wake that ends last                     Gates               Edge
========================================  ======================================  ==================  =====
hub takes the last release beat           the release's accepted flop and credit  rel, lst, bank      E2
                                          return, until E1
completion beat that ends no read         stage 1 of the ingress and the          ing, sb, bank,      E3
                                          scoreboard, until E2                    meta
end of an engine reset, new               the tag allocator's offer, one cycle    all six             E3
configuration
change of ``pause_req``                   two synchronizer stages, then the       rel, lst, bank      E4
                                          release's idle flag, which its own
                                          gate must clock
first completion of a tag while requests  up to four metadata writes queued       sb, lst, meta       E6
queue behind its lookups                  behind the ingress copy's lookups,
                                          written one a cycle
========================================  ======================================  ==================  =====

The bound is set by the metadata write queue (four entries) and is

   C_stop = 6 eng_clk edges after E0.

Away from queued metadata writes every gate closes by E4.

While the engine stays idle no wake rises, so no gate opens. Two consequences
can be seen from outside the engine's logic:

* The clock pins of the data banks (``clk_bank``) and of the metadata copies
  (``clk_meta``) have no rising edge later than C_stop edges after E0.
* The scoreboard's clock stops while idle, so its tick interval count and its
  scan pointer hold. From the same state, such as right after an engine reset
  and its configuration, a read handed out after an idle period times out the
  same number of cycles after its hand-out, whatever the length of the idle
  period.

In the pause before a rate switch with reads outstanding no gate closes. The
scoreboard stays awake while any tag is open, because the ages must advance,
and its wake holds the ingress and bank gates. The stream lists stay awake
while any list holds a head, and their wake holds the list, release and
metadata gates. No macro is enabled in such a pause from the rise of
``pause_ack``, because no completion arrives, no request is taken and no
release beat is issued. With nothing outstanding every gate closes within
C_stop edges of the rise of ``pause_ack``.

Verification
============

The specification and a reference model come before the RTL. The testbench is
self-checking and is written from this specification and the cre Interface
Specification by an engineer other than the RTL's author. It runs on the RTL
and on the netlists.

Protocol models
---------------

The completion protocol was model-checked in Murphi before the ingress,
scoreboard and release RTL was written, at two tags, two streams and reads of
up to two 64-byte blocks, so that a read takes up to two completions. The
message model has the requester, the completer, the link, the engine and the
hub as processes, and a message that a state does not expect is an error. The
pipeline model steps the tag port, the metadata write queues, ingress stages 1
and 2 with the scoreboard forwarding, the bank writes with a write buffer per
bank and the busy flags, the stream lists, the arbiter and the bank reads,
cycle by cycle, with only the stalls and bypasses stated here. Both models
check that a tag belongs to one read at a time, that every released byte is
the byte written for that read, that each stream releases in issue order and
that no state deadlocks. ``make model`` runs them outside CI. What each model
leaves out, and the cut that kept the pipeline model within five minutes, are
given in the note Protocol models, sections Message model and Pipeline model,
with the results in its section Results.

The models found the rules below, each by a copy of a model with the rule
taken out. Every one is a rule of this specification, and each counterexample
is a directed case of the testbench (note Protocol models, section
Counterexamples as testbench cases).

* The stage-2 forwarding carries the tag's live bit as well as the bytes
  remaining and the next block (section One-cycle loop).
* A bank is busy to the arbiter when its write buffer is full or will be
  filled by the write now in stage 4 (section Bank array).
* A tag that ends through a malformed completion is retired, and a completion
  with status 010 is malformed (section Errors and timeout).
* An engine reset comes only with the transaction layer's reset (section
  Engine reset).
* A read whose completion the link drops ends through the timeout.

The models also had to decide points that this specification leaves open at
their size. The table gives each decision beside the rule that the design
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Decision of the models
     - Rule of the design
   * - A timeout ends one tag per cycle, and only in a cycle in which stage 2
       holds no beat and no completion of that tag is receiving beats.
     - One tag is checked per cycle. A timed-out tag takes the end slot in
       every cycle in which no completion ends a read, and a tag with a
       completion in flight is skipped (section Errors and timeout).
   * - A timeout and a completion of the same tag in one cycle are resolved by
       the forwarding, so the completion finds the tag ended and counts as
       unexpected.
     - A completion already in stages 0 to 2, or open, makes the timeout skip
       the tag, and a completion that reaches stage 1 after the timeout is
       decided counts as unexpected. At the ports the outcome is free either
       way.
   * - The tag allocator hands out the lowest free tag.
     - The allocator hands out the lowest free tag of the next class of
       t[3:0] in rotating order (section Bank load). The order of tags at the
       port is free, and no rule that the models check depends on it.
   * - The release copy is read in the cycle after a tag is appended to its
       list, which at two tags means every tag, head or second.
     - A tag appended straight into a place that holds metadata takes it from
       the request, and every other tag is read from the release copy once
       while it moves up (section Stream lists and release). At two tags
       every tag is head or second, so the release copy is never read.

Reference model
---------------

The reference model predicts, from the port inputs, every release beat of each
stream, every error beat, the counters, the register reads and the writes and
reads of every macro. It admits each
outcome that the cre Interface Specification leaves free and checks the rest
as given.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Run
     - Traffic
     - Checks
   * - workload
     - 256-byte reads over all 16 streams at 700 ns of read latency, returned
       as completions split at random 64-byte boundaries and interleaved
       across tags, with the ingress busy every cycle and ``rel_ready`` high,
       in full
     - every beat against the model, and ``FIGURE throughput_pct``, the
       release beats per cycle in percent over the steady window, at least 99.
       Its activity gives the full-load power.
   * - latency1us
     - as workload at 1,000 ns, each read's beats back to back
     - throughput at the rate derived above for the built NUM_TAGS, which is
       read from the ID register. The same run on a build with NUM_TAGS at 256
       (``tb/run_1us_256.sh``) must reach at least 99%
   * - onestream
     - one stream, 256-byte reads at offset 0, completions of 64 bytes
       interleaved over two, four and eight reads
     - throughput at least 99%, head changes without a lost cycle
   * - unaligned
     - one stream of 128-byte reads at offset 8, then random lengths and
       offsets, reads of 64 bytes and less, and 64-byte reads at 64-byte
       offsets on one and on sixteen streams. The 128-byte and 64-byte reads
       run at read latencies of 20, 150 and 300 cycles, each payload one
       completion exactly the latency after its hand-out, measured over
       3,000 cycles after the latency and 700 cycles of fill
     - the 128-byte reads at least 99% of full rate, the 64-byte reads at least
       50 per 100 cycles, counted as half the sum of the reads taken and the
       reads completed in the window
   * - b2b
     - completions to one tag in consecutive cycles, at every alignment
     - data and bytes remaining through the one-cycle loop, the completion to
       release latency
   * - errors
     - each malformed class, every error status (the four reserved values
       on a read's first and last completion among them), completions for
       free, ended and retired tags, a completion cut by the next one's first
       beat, first completions cut and then sent again whole,
       beats outside a completion, a dropped completion that leads to a
       timeout, counters driven to saturation, late first completions of
       timed-out tags that read the ingress copy in every cycle while exactly
       four 128-byte requests are taken in a row
     - error beats in order, counters, retired count, other streams running
       on
   * - resets
     - each reset alone and both together, from idle and in mid-traffic, at
       the minimum length, from a random start state, in each cycle of a
       round of the configuration handshake and during a rate switch, then an
       access in the first cycle after each reset
     - the outcomes of the cre Interface Specification, section Resets, tag
       reuse right after an engine reset, the first request after an engine
       reset and its configuration taken in the cycle after it is offered
   * - regs
     - every register, read-back, writes under traffic, the tag limit below
       the outstanding count, streams disabled with requests pending, counter
       clear at saturation, two requests back to back behind the take that
       fills a stream's quota, of that stream and of another, with every
       stream enabled
     - reset values, register effects and their timing, no stream above its
       quota, and the port closed in the cycle after the take that fills a
       quota
   * - idle
     - long idle periods, then bursts whose first beat follows an idle cycle,
       then three reads whose completions are dropped, each after an engine
       reset and an idle period of 150, 173 or 209 cycles at a tick interval
       of 40
     - no beat lost, and the first request after each idle period taken in
       the cycle after it is offered. Its activity gives the idle power. The
       three reads time out the same number of cycles after their hand-out.
   * - rateswitch
     - 50 switches from full to half and back with reads outstanding, through
       the pause handshake
     - no completion, request or release beat lost or duplicated, and every
       registered output changes only on a rising edge of a link clock
   * - snapshot
     - 600 reads ended by an Unsupported Request completion, each followed
       by an unexpected completion, then 600 with the two in the other order,
       while CNT_UNEXPECTED and CNT_ERRSTATUS are read back to back in every
       configuration round
     - a counter read first never shows more of its events than the other
       counter read after it shows of its own, since one round's copy holds
       every counter of one engine cycle. No copy goes back, and the counters
       end as the model predicts.
   * - secondplace
     - on every stream, a read held at the head while the read behind it ends
       malformed or with error status, then a read of another stream ends
       with the other retire state, then the head completes
     - error beats in order and STATUS, whose retired count shows whether
       each error read's tag was retired or returned

The SRAM models count, for each macro, its enabled cycles, writes, reads and
rising clock edges, and the testbench reads the counts without reaching into
the design. Every run compares each macro's counts with those that the
reference model derives from the traffic (section Macro enables), at its end
and at each engine reset, where the bounds of a reset in mid-traffic apply.
Every run checks at its end that no macro clock rose later than C_stop edges
after the last port event. The idle run checks the same over its idle window,
and the rate-switch run over each pause with nothing outstanding, while in the
pauses with reads outstanding it checks that no macro is enabled after
``pause_ack`` rises.

Project scripts
---------------

Sign-off is the ``signoff`` command, configured in ``signoff/``. The project's
own scripts cover what it does not measure:

* A scan shift simulation through every chain of the routed netlist.
* A short four-state simulation in which no control output is unknown after
  each reset.
* The eng_clk insertion delay and skew in full and half, the utilization of
  the outline and the SLVT share, on the routed layout.
* The idle power ratio, from the idle and workload runs.
* The clock multiplexer alone, with changes of ``rate_sel`` reversed within a
  switch and every start state of its flops, in simulation, and a proof that
  its two enables are never high together (section Rate switch).
* The shortest eng_clk phase, from a netlist simulation of the switches
  between full and half, since the phases are not seen at the ports.
* The eng_clk high and low phases after the multiplexers and the tree, at the
  slow and the fast corner in full and half, given as figures, and the power
  of each clock branch.
* A check in CI that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).
* Where the constraints limit clock-path slew, a measurement of the slew at
  every pin of the clock tree at each corner and mode on the final layout.

Each target that is not yet met stands in ``signoff/pending`` with its figure.
``make signoff`` builds the layout to GDS, runs the sign-off command and then
every script above, and counts the steps that pass.

The block is one level with no hardened partition, so timing across a
hierarchy does not apply, and the static IR drop limit of 2.5% per rail is the
block's own.

RTL freeze
----------

The RTL is frozen at commit bf5f5dc. The changes after the first synthesis
were each called for by a report: the tag port's stream term became a
register (the first clock tree left 7 ps for a path between the two 40% port
budgets), its room terms were split for an 8 ps miss on that register, and the
release framing bits got a reset (the four-state reset simulation found them
unknown). A later RTL change needs a reason from a report, a review or a
failing test.

Release 1.2 changed the RTL for leaf clock gating (section Leaf clock gates).
Release 1.5 changes it for seven defects seen at the ports and clock
crossings, each with a test of the testbench or of the project's simulations
that fails on the RTL of release 1.4: the port terms of ``req_ready`` on the
always-on branch (idle and resets runs), the started bit set at a
completion's closing beat (errors run), the tag allocator's class rotation and
the spacing of short reads (unaligned run), the reserved Completion Status
(errors run), the hold-off of configuration rounds after a fabric reset
(``make regs-sim``) and the clock multiplexer's handshake (``make mux-sim``,
``make proof-clk-mux``). Review rows R27 and R28 changed the hold-off's length
and the ingress's close of an open completion.

Sign-off and release
--------------------

The design is signed off at commit 6f24320, which is release 1.0.
``make release`` from a clean checkout of that commit built the layout to GDS
and ran the sign-off command with the release bars, which gave SIGNOFF PASS
with both goals met, then every project script above, the hand-off views, the
1 us run at 256 tags and the protocol models, all of which passed
(runs/release_1_0.rst). The tag allocator's bound on the tags that it hands
out is proved by ``make proof-tag-alloc``, the stream lists' bound on the
tags that index their arrays by ``make proof-stream-lists`` (with one
assumption, runs/stream_lists_proof.rst), and the depth of the bank array's
end queue by ``make proof-bank-queue``.
