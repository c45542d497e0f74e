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

The sizing parameter ``NUM_TAGS`` lies between 192 and 256, with 256 as the
default. Tags stay 8 bits wide and every macro stays 256 words deep whatever
its value. It is set once, after the first synthesis, to the value whose cell
count is nearest 50,000.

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
``cre_tag_alloc``       ``clk_lst``        Tag allocator. Free pool, tag
                                           limit, stream enables and quotas,
                                           hand-out and return of tags.
``cre_meta_store``      ``clk_meta``       Metadata store. Two
                                           ``cre_meta_ram`` copies (ingress
                                           and release), each with a
                                           four-entry write queue and
                                           forwarding.
``cre_ingress``         ``clk_aon``,       Ingress. Input registers (stage 0,
                        ``clk_ing``        always-on), header decode, place
                                           and checks, realignment, bank
                                           writes.
``cre_scoreboard``      ``clk_sb``         Scoreboard. Per-tag state in flops,
                                           bytes remaining, next block, age,
                                           timeout.
``cre_bank_array``      ``clk_bank``       Bank array. Sixteen
                                           ``cre_bank_ram`` data banks,
                                           steering, a write buffer per bank,
                                           slot completion.
``cre_stream_lists``    ``clk_lst``        Stream lists. One linked list of
                                           tags per stream in issue order,
                                           head and second prefetched.
``cre_release``         ``clk_rel``        Release. Bank-aware arbiter, bank
                                           reads, repacking, output stage.
``cre_regs``            ``clk_fab``,       Registers. AHB-Lite slave,
                        ``clk_aon``        configuration and counter
                                           transfers.
``cre_clk_mux``         link clocks        Glitch-free link clock multiplexer.
``cre_scan_clk_mux``    none               Scan clock multiplexer of each tree.
``cre_clk_gate``        none               Root clock gate.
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
completion of a tag, and the release reads its copy when a tag becomes second
in its stream list, or head of an empty list. A request's write waits in the
four-entry queue of each copy for a cycle without a read, and a read of a tag
whose write is still queued is served from the queue. The tag port refuses
requests while either queue is full.

Scoreboard
----------

The scoreboard holds, per tag, the fields below in flops, which is 17 bits and
4,352 flops at 256 tags.

===========  ====  ============================================================
Field        Bits  Meaning
===========  ====  ============================================================
remaining    9     Bytes of the read not yet received
next block   2     The 64-byte block of the window at which the next completion
                   must start
outstanding  1     The tag is open and expects completions
started      1     A completion of the read has been taken
error        1     The read ended with an error
retired      1     The tag stays out of the pool until the next engine reset
age          2     Timeout ticks since the last completion of the tag
===========  ====  ============================================================

A tag is in one of four states. It is free while in the pool, open from its
hand-out until its read ends, ended from then until its last bank read (or its
error beat) is issued, and retired after that if it ended through a malformed
completion or a timeout. Every other ended tag returns to the pool.

Data flow
=========

Ingress
-------

The ingress registers every input beat at the west edge, on the always-on
clock branch, because completions are never back-pressured and a beat that
follows an idle cycle must be taken before any gate can open. The header
registers and the 512 data registers load only in cycles with ``cpl_valid``,
which lets synthesis gate them at the leaf with ``cpl_valid`` as the
enable.

For the first completion of a read the place in the window is the start offset
from the metadata copy. For every later completion it is the block that the
scoreboard expects, times 64. The completion's Byte Count must equal the bytes
remaining and its Lower Address must equal the low seven bits of the place. The
completion must then end either at the end of the read, rounded up to a DW, or
at a 64-byte boundary of the window before it. The complete rules, with the
classes of malformed completion, are in the cre Interface Specification,
section Completion format.

The payload is rotated so that each window granule lands in one lane, merged
with the partial granule held from the previous beat of the same completion,
and written once. Completers split reads only on 64-byte boundaries, which are
granule boundaries, so no granule is written twice and the banks need no write
mask.

One-cycle loop
--------------

Stage 2 compares the Byte Count with the bytes remaining, subtracts the bytes
that the completion carries, detects zero and writes the scoreboard. A
completion to the tag that the previous cycle updated takes the forwarded
bytes remaining and next block, not the array values. This loop is the one
path that the requirements fix at one cycle, and it cannot be pipelined.

Bank array
----------

A release read wins a bank over an ingress write. The displaced granule waits
in that bank's write buffer, of one or two entries, and is written in the next
cycle in which the bank is not read. Only while a bank's buffer is full does
the ingress write win, and the bank array then marks the bank busy so that the
release arbiter avoids it. A slot is complete once the ingress has ended its
read and no write buffer holds a granule of its tag, and a release read is
never issued for a slot that is not complete.

Stream lists and release
------------------------

Each stream keeps a linked list of its tags in issue order. The head and the
tag behind it are prefetched with their complete bit and metadata, so a stream
moves from one read to the next without a lost cycle. The release arbiter works
per beat over the heads whose slot is complete or ended, skips heads whose next
beat needs a busy bank, reads up to five banks, repacks the beat from byte lane
0 and registers it at the east edge. Beats of different streams can therefore
interleave, while the beats of one stream always leave in issue order. A read
of ``len`` bytes leaves as ceil(len/64) beats, the same number that a read
aligned in its window brings in, and an ended read leaves as a single error
beat.

Errors and timeout
------------------

A completion with Unsupported Request or Completer Abort status ends its tag,
which is released in order as an error beat and then returns to the pool. A
malformed completion for an open tag ends the tag the same way, and the tag is
retired until the next engine reset because later completions of the same read
may still arrive. A completion for a tag that is not open is dropped. Each case
is counted. The age of every open tag advances on a tick whose interval is set
over AHB, any completion of the tag clears it, and a tag whose age reaches 3
ends and is retired like one with a malformed completion. Timed-out tags are
ended one per cycle.

Sizes and budgets
=================

The figures in this section are derived from the plan and the kit's views.
None of them is measured. Every figure that rests on the SRAM views is an
estimate, because the kit's macro timing is abstract, with one clock-to-output
delay of 218 ps at every corner.

Area and outline
----------------

=================================  ============  ==========  ==========
Item                               Count         Size (um)   Area (um2)
=================================  ============  ==========  ==========
``fakeram_256x128`` data bank      16            16.72 x 84  22,472
``fakeram7_256x32`` metadata copy  2             8.36 x 42   702
Macros                                                       23,174
Standard cells, first estimate     about 52,000              9,500
Cells and macros                                             32,674
=================================  ============  ==========  ==========

The first cell estimate counts about 17,000 registers and 35,000 other cells.
The registers alone take 6,200 um2 as ``SDFHx1`` scan flops of 0.3645 um2,
two thirds of the estimate.

At 53% utilization the core is 32,674 / 0.53 = 61,649 um2. A 1.6:1 rectangle
with its long edges west and east is then sqrt(61,649 x 1.6) = 314 um high and
314 / 1.6 = 196 um wide. The area left to standard cells is 61,649 - 23,174 =
38,475 um2, so the cells fill about 25% of it. That low density is what leaves
room for the wide buses. The outline is fixed at RTL freeze from the measured
cell area, by the same arithmetic.

Bank rows and centre band
-------------------------

Eight banks run along the north edge and eight along the south edge, in four
mirrored pairs per row. The two banks of a pair face each other across a
vertical channel of 8 um, so a pair is 2 x 16.72 + 8 = 41.44 um wide and four
pairs take 165.76 um. The 30.2 um left of the 196 um width is used as follows:
3 um at each core edge, 5 um between the outer pairs and their neighbours, and
14.2 um between the two middle pairs. The middle gap carries the tag port's
feed-through in the north row and the AHB-Lite side in the south row, and at
14 um it is wide enough for rows with tap cells.

The two rows take 2 x 84 = 168 um of the 314 um height, which leaves a centre
band 146 um high between them. After a halo of 2 um on the band side of each
row, about 142 um of it is placeable.

The rows fit only while the core is at least 165.76 + 14 + 2 x 2 + 2 x 3 =
189.8 um wide. At 1.6:1 and 53% that needs 189.8 x 303.7 x 0.53 = 30,550 um2
of cells and macros, that is at least 7,400 um2 of cells. If the measured cell
area is smaller, the banks move into two rows in the centre band with the logic
north and south of them.

Each channel holds the bank-side registers that drive and take the macro pins
of its pair, which are the write data, address and enables (138 flops per bank)
and the read data (128 flops per bank). These 532 flops take 194 um2, or 29% of
the 8 x 84 um channel. The write buffers of a pair (two entries of 138 bits per
bank, 552 flops, 201 um2) would take the channel to 59% before any logic, so
they sit in the centre band at the mouth of the channel.

Bus demand
----------

The write bus carries five granule lanes (640 bits) from the ingress to every
channel, and each bank picks its lane. The read bus returns 128 bits from each
bank, 2,048 in all, to the release. In the band the horizontal layers M4 and M6
offer 146 / 0.048 = 3,040 and 146 / 0.064 = 2,280 tracks, and the two long
buses take half of them at the east end of the band. Should that congest,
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
release latency of the next section, the rest of the release beats, and the
return of the tag. The tag returns when its last bank read is issued, which is
three cycles before its last beat reaches the port by the pipeline table. The
rule for the implementation is that a tag must be offered for hand-out again
no later than the second cycle after its last release beat is presented, which
leaves the allocator five cycles from the last bank read.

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

Each metadata copy is single ported and serves one write (the request) and
one read (first completion or list promotion) per read. A read therefore needs
two cycles of each copy. A read of more than 64 bytes takes at least two beats
out, and every such read, 128-byte reads among them, runs at full rate. A read
of 64 bytes or less takes one beat and runs at one read per two cycles, 50% of
the beat rate. This is a limit of the eighteen macros that the requirements
fix. The four-entry write queues let short bursts of requests through at one
per cycle.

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
fixed mapping, bank 4 of every read needs 1.5 accesses per cycle.
With the rotation and tags that take all sixteen values of t[3:0] in turn,
each bank sees 19 accesses in 32 cycles, 0.59 per cycle. When consecutive reads
carry tags that differ in t[3:0], a bank falls at most one access behind, which
one write-buffer entry holds, and it catches up during the seven reads of every
sixteen that do not touch it. Tags equal in t[3:0] in a row bring back the
fixed case. The tag order at the port is free, but the allocator should hand
out tags in rising order from the last one handed out, which keeps consecutive
tags different in t[3:0] except where the pool runs short.

Completion to release latency
-----------------------------

The last beat of a completion that ends a read reaches the first released beat
of that read within 13 cycles when nothing contends. Counting the beat on the
pins in cycle c, the stages are:

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
0      c+1    Input registers at the west edge, always-on branch
1      c+2    Header decode, metadata and scoreboard read
2      c+3    Place, Byte Count compare, subtract, zero detect, scoreboard
              write
3      c+4    Realignment rotate and merge with the held partial granule
4      c+5    Bank write registers, SRAM write or write buffer, end of read
5      c+6    Slot complete
6      c+7    Arbiter picks a stream head and its next beat
7      c+8    Bank reads, up to five banks
8      c+9    Read data registers in the channels
9      c+10   Repacking rotate
10     c+11   Output register at the east edge, first beat on the pins
=====  =====  =================================================================

The table uses 11 of the 13 cycles. The other two are kept for a write-buffer
cycle before the slot is complete and for one register stage that placement
may prove necessary on the long buses. Contention means an earlier read of the
same stream not yet released, another stream's beat taking the cycle, a bank
whose write buffer is full, a pause, or ``rel_ready`` low.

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
reach only the multiplexer's own registers, and they are defined there at the
same 10 ns so that those registers stay constrained. The uncertainty is 3% of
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
   their input buffers
#. a trunk on M6 and M7 to the centre of the band
#. the glitch-free multiplexer ``u_clk_mux``
#. the scan multiplexer ``u_scan_mux_eng``
#. the always-on branch ``clk_aon`` and six root gates, ``u_gate_ing``,
   ``u_gate_sb``, ``u_gate_lst``, ``u_gate_bank``, ``u_gate_rel`` and
   ``u_gate_meta``, placed together at the centre of the band
#. one distribution tree per branch

The fab_clk tree runs from its pin at the middle of the south edge through
``u_scan_mux_fab`` to the fabric side of ``cre_regs``, which is placed near the
south middle gap.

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
Distribution tree                            180 ps  310 ps
Margin                                       40 ps   350 ps
===========================================  ======  =======

The distribution tree reaches from the centre of the band to the far corners
of the channels, about 100 um across and 157 um along the core. Skew is held
within 80 ps over every eng_clk sink, the SRAM clock pins included. The SRAM
control pins face the band, so the macro clocks are among the nearer sinks.
The port budgets count from the mean arrival of the capturing or launching
clock at the block's registers, which the chip balances against the
controller's and the hub's trees within the insertion limit.

Root-gate enables
-----------------

Each root gate has an enable flop on the always-on branch whose input is the
OR of the synchronized engine reset and the wake term of the units behind the
gate. The flop's value during cycle n lets edge n+1 through, so a unit raises
its wake one cycle before any of its registers must change. The enable travels
from its flop, a sink of the tree, to the gate, which sits before the tree.
The latest launch is at 310 ps, or 326 ps with the late derate, and the gate
takes it at its clock pin at 100 ps, or 95 ps with the early derate. With the
uncertainty of 30 ps the enable has 1,000 + 95 - 326 - 30 = 739 ps in full,
less the gate's setup, so about 700 ps. In half it has 1,709 ps less setup.
The enable pin of every root gate is driven straight from its flop, and the
wake logic runs in the cycle before, as an ordinary one-cycle path.

Rate switch
-----------

The multiplexer switches only on a change of ``rate_sel``, which it
synchronizes in each link clock domain through S_m stages. The old clock's
enable falls on the old clock's falling edge, and the new clock's enable rises
on the new clock's falling edge only after the old one is seen low. Every high
phase of eng_clk is therefore a whole high phase of one link clock, every low
phase lasts at least a whole low phase, and no pulse is shorter than half a
lnk5_clk period. From the change of ``rate_sel``
to the first edge of the new clock at most

   T_sw = (S_m + 2) x (T_old + T_new)

elapses, which is 4 x 3.0 = 12 ns at S_m = 2. The infrastructure RTL fixes
S_m. The controller keeps ``pause_req`` high for at least T_sw after it
changes ``rate_sel``, as the cre Interface Specification, section Pause and
rate switch, requires.

The multiplexer's own registers are not scan flops and take no engine reset,
so eng_clk keeps running through an engine reset, which needs clock edges
because every register is reset synchronously. From any state, with
``rate_sel`` steady, the multiplexer settles to one enabled clock within T_sw,
which also bounds its start at power-up.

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

With S synchronizer stages each way, a crossing of the request or the
acknowledge takes at most S + 2 cycles of the receiving clock, counting the
asynchronous sampling and the register that acts on it. At S = 2:

* A round takes at most R = 2 x (S + 2) x (T_eng + T_fab), which is 28 ns in
  full and 36 ns in half.
* A configuration write is in force in the engine at most T_fab + R + (S + 2)
  x T_eng after its data phase, the R being that of a round already in flight,
  which is 34.5 ns in full and 46.5 ns in half.
* After an engine reset ``req_ready`` can rise at most R + (S + 3) x T_eng
  after the synchronized reset falls, 33 ns in full and 46 ns in half.
* A counter or ``STATUS`` read returns a value that the engine held at most
  R + (S + 2) x T_fab before the read, 38 ns in full and 46 ns in half.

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
the new request must have reached the engine, because a request still in the
engine's synchronizer when the reset ends would be taken while the fabric side
reloads the held data. This takes at most (S + 3) x T_fab + (S + 2) x T_eng,
which is 20.5 ns in half, and the pulse can lose one eng_clk cycle to sampling,
so the round needs 22.5 ns.

The infrastructure RTL fixes S and sets the length at 16 cycles of the
slowest eng_clk, which covers both needs. The rule is

   eng_rst_n low for at least 16 x 2.0 ns = 32 ns,

and for at least 32 + 12 = 44 ns where the pulse may overlap a rate switch or
the multiplexer's start at power-up, whose eng_clk gap T_sw adds.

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
change in that time, so the fabric side must start no round during it. The
reset covers that time, and the rule is

   ahb_hresetn low for at least 3 fab_clk cycles, 7.5 ns.

The fabric side's synchronizers need no reset either, since those three cycles
flush them. A round cut by either reset is therefore taken whole or not at all.

Floorplan
=========

Outline and rows
----------------

The core is 196 by 314 um for the first estimate, with the long edges west and
east. The bank rows and the centre band are as derived above. Bank instances
are found by the name of their macro and the bank number at the end of their
instance path, so the floorplan script needs no fixed instance list.

================================  ===============  ===========  =============
Macro                             Place            Orientation  Pins face
================================  ===============  ===========  =============
North row, left bank of a pair    north edge       R180         channel
North row, right bank of a pair   north edge       MX           channel
South row, left bank of a pair    south edge       MY           channel
South row, right bank of a pair   south edge       R0           channel
Ingress copy ``u_meta_ing``       band, 20 um in   MY           east
                                  from west edge
Release copy ``u_meta_rel``       band, 20 um in   R0           west
                                  from east edge
================================  ===============  ===========  =============

The macro pins lie on M4 along one long edge, read data at the far end, write
data in the middle and address, enables and clock at the near end. Banks 0 to
7 form the north row and banks 8 to 15 the south row, west to east, so banks b
and b+8 stand one above the other. The metadata copies
stand 20 um inside the edges so that the pins in front of them keep M4.

The band holds, from west to east, the input registers and the ingress, the
scoreboard and tag allocator in the middle below the tag port, and the stream
lists and release with the output registers at the east edge. The clock
multiplexers, root gates and gate-enable flops sit at the centre. The 16
registered stream-ready flags and the select logic for ``req_ready`` sit in
the north middle gap next to the tag port pins, so that the path from
``req_stream`` to ``req_ready`` stays short. Rows in the channels and the 5 um
gaps are narrower than 14 um, so the floorplan script places their tap cells
itself, because the stock tap insertion leaves such rows beside a macro
without taps.

Pins
----

=====  ======  ====  ==========================================================
Edge   Layers  Pins  Placement
=====  ======  ====  ==========================================================
West   M4, M6  617   ``cpl_*`` over the band span, link clocks and the four
                     asynchronous controls at mid-height
North  M5, M7  31    tag port over the middle gap
East   M4, M6  535   ``rel_*`` over the band span
South  M5, M7  107   ``fab_clk`` and AHB-Lite centred, scan pins beside them
=====  ======  ====  ==========================================================

The 611 ingress pins over the 142 um of band span come to one pin per 0.46 um
on each of two layers. The north and south pins cross the bank rows on M5 and
M7, which the macros do not block.

Routing layers
--------------

Signals are routed on M1 to M7. M8 and M9 carry only the power mesh. The
macros block M1 to M4, so the buses cross the rows on M5 to M7.

Power grid
----------

The grid has M1 and M2 rails on every cell row, M5 straps and M6 straps that
also cross every macro, where the M5 straps drop onto the macro's M4 supply
stripes, and an M8 and M9 mesh with the block's supply pins on M9. The stripes
of a bank lie across its full width on a pitch of 0.768 um, so every M5 strap
over a bank connects to it.

Static IR drop stays within 2.5% on each rail at the workload's power, which is
15.75 mV at 0.63 V. The block is flat, so the whole limit is its own. It is
budgeted as 4 mV in the M8 and M9 mesh and its vias, 6 mV in the M5 and M6
straps and 5.75 mV in the rails and macro stripes. The macros are taken at
3 mW per data bank and 1 mW per metadata macro, 50 mW in all, which is 79 mA
at 0.63 V, 38 mA of it in each bank row. The standard-cell power comes from
the workload run's activity.

Test
====

Every register except the multiplexer's own is a scan flop. Scan flops are
swapped in after the floorplan, and chains are stitched by location after a
first global placement. There are eight chains, of about 2,100 flops each at
17,000 registers, and the longest chain is at most 5% longer than the
shortest. Each chain takes one region of the core, and both ends lie near the
south edge. A load takes about 21 us at 10 ns.

A chain that passes between the eng_clk tree and the fab_clk tree gets a
lockup latch there. The gated branches of eng_clk share one root and stay
within the 80 ps skew, so they need none between them. No chain ends on the
first stage of a synchronizer. Every root gate and leaf gate takes
``scan_en`` on its test enable. All branches run during shift, and in
capture the gates follow their enable flops, which are loaded through the
chains. ``scan_en`` gets its own buffer tree. The SRAMs are outside the
chains, and their contents are undefined after a scan test.

Power
=====

Idle is the link up in full, every clock running, no tag outstanding, no
activity on any port and the AHB-Lite bus idle. Then every wake term is 0,
every root gate is closed, and only the always-on branch runs. That branch
holds the ingress input registers, the synchronizers, the multiplexer's
control, the gate-enable flops, the engine side of the registers and the
pause logic. The fabric side runs on its own tree.

The idle standard-cell power, the clock tree included, must be at most 15% of
the workload's in full. By the unit sizes above, about 900 of the 17,000
registers are on the always-on branch, and the ingress data registers among
them are gated at the leaf by ``cpl_valid``, so clock power near the root and
leakage make most of the idle figure. The ratio is computed from the power of
the idle run and the workload run on the routed netlist.

SLVT cells are at most 35% of all cells. RVT and LVT carry the design and SLVT
is kept for the paths that need it.

Verification
============

The specification and a reference model come before the RTL. The testbench is
self-checking and is written from this specification and the cre Interface
Specification by an engineer other than the RTL's author. It runs on the RTL
and on the netlists.

Protocol models
---------------

The completion protocol is model-checked in Murphi before the ingress,
scoreboard and release RTL is written, at two tags, two streams and two
completions a read. The message model has the requester, the completer, the
engine and the hub as processes, and a message that a state does not expect
is an error. The pipeline model steps the ingress, scoreboard, bank array,
stream lists and release cycle by cycle, with all their tables and only the
stalls and bypasses stated here, which are the scoreboard forwarding, the
metadata queue forwarding, the write buffers and the busy banks. Both models
check that a tag belongs to one read at a time, that every released byte is
the byte written for that read, that each stream releases in issue order and
that no state deadlocks. ``make model`` runs them outside CI. A model that
runs longer than five minutes is cut down, and the cut is stated here. What
the models find is recorded in this section, and each counterexample becomes a
directed test of the testbench.

Reference model
---------------

The reference model predicts, from the port inputs, every release beat of each
stream, every error beat, the counters and the register reads. It admits each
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
     - as workload at 1,000 ns with NUM_TAGS at 256, each read's beats back
       to back
     - throughput at least 99%
   * - onestream
     - one stream, 256-byte reads at offset 0, completions of 64 bytes
       interleaved over two, four and eight reads
     - throughput at least 99%, head changes without a lost cycle
   * - unaligned
     - 128-byte reads at offset 8 at 300 ns, then random lengths and offsets,
       then reads of 64 bytes and less
     - throughput at least 99% for the 128-byte reads, the short-read rate
       measured and reported against 50%
   * - b2b
     - completions to one tag in consecutive cycles, at every alignment
     - data and bytes remaining through the one-cycle loop
   * - errors
     - each malformed class, both error statuses, completions for free,
       ended and retired tags, a dropped completion that leads to a timeout,
       counters driven to saturation
     - error beats in order, counters, retired count, other streams running
       on
   * - resets
     - each reset alone and both together, from idle and in mid-traffic, at
       the minimum length, from a random start state, in each cycle of a
       round of the configuration handshake and during a rate switch, then an
       access in the first cycle after each reset
     - the outcomes of the cre Interface Specification, section Resets, tag
       reuse right after an engine reset
   * - regs
     - every register, read-back, writes under traffic, the tag limit below
       the outstanding count, streams disabled with requests pending, counter
       clear at saturation
     - reset values, register effects and their timing
   * - idle
     - long idle periods, then bursts whose first beat follows an idle cycle
     - no beat lost. Its activity gives the idle power.
   * - rateswitch
     - 50 switches from full to half and back with reads outstanding, through
       the pause handshake
     - no completion, request or release beat lost or duplicated, and no
       eng_clk high or low phase shorter than 0.5 ns

Project scripts
---------------

Sign-off is the ``signoff`` command, configured in ``signoff/``. The project's
own scripts cover what it does not measure:

* A scan shift simulation through every chain of the routed netlist.
* A short four-state simulation in which no control output is unknown after
  each reset.
* The idle power ratio, from the idle and workload runs.
* The shortest eng_clk phase, measured in the rateswitch run.
* A check in CI that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).
* Where the constraints limit clock-path slew, a measurement of the slew at
  every pin of the clock tree at each corner and mode on the final layout.

Each target that is not yet met stands in ``signoff/pending`` with its figure.

