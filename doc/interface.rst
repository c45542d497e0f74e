===========================
cre Interface Specification
===========================

The cre block meets the PCIe controller at its west edge, the DMA requester at
its north edge, the DMA hub at its east edge and the fabric's AHB-Lite bus and
the test controller at its south edge. The requester takes a tag for each read
over the tag port, the controller delivers the completions of those reads on
the ingress port, and the hub takes each read back, repacked and in its
stream's order, on the release port. The registers set the tag limit, the
stream enables and quotas and the completion timeout, and count the
completions that were not taken.

Conventions
===========

Every signal is active high except ``eng_rst_n`` and ``ahb_hresetn``. The
ingress, tag and release ports are synchronous to the rising edge of eng_clk,
which is ``lnk5_clk`` in full mode and ``lnk4_clk`` in half mode. The AHB-Lite
port is synchronous to the rising edge of ``fab_clk``. A cycle is one period of
the port's clock, and cycle n+1 follows cycle n.

A transfer on a valid/ready port takes place at the rising edge at which both
signals are 1. A port budget is the share of the clock period left to the
logic outside the block, counted from the mean arrival of the clock at the
block's registers. An input with a budget of 45% is valid 45% of the period
after the edge, and an output with a budget of 55% must be valid 55% of the
period before the next edge.

Where this document calls an outcome free, the engine may produce any of the
outcomes listed and the testbench accepts each of them. Every other outcome is
fixed. Sizes and times derived from the design, such as latencies and reset
lengths, are given in the cre Specification and only cited here.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 6 11 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``lnk5_clk``
     - 1
     - in
     - west
     - 
     - 
     - Gen5 link clock, 1.0 ns
   * - ``lnk4_clk``
     - 1
     - in
     - west
     - 
     - 
     - Gen4 link clock, 2.0 ns, asynchronous to ``lnk5_clk``
   * - ``rate_sel``
     - 1
     - in
     - west
     - none
     - async
     - 0 selects ``lnk5_clk`` (full), 1 selects ``lnk4_clk`` (half)
   * - ``eng_rst_n``
     - 1
     - in
     - west
     - none
     - async
     - Engine reset, the controller's link reset
   * - ``pause_req``
     - 1
     - in
     - west
     - none
     - async
     - Request to stop the tag and release ports for a rate switch
   * - ``pause_ack``
     - 1
     - out
     - west
     - eng_clk
     - async
     - The tag and release ports are stopped and no beat is pending.
       Launched by an eng_clk register and read asynchronously.
   * - ``cpl_valid``
     - 1
     - in
     - west
     - eng_clk
     - 45%
     - A completion beat is present
   * - ``cpl_sop``
     - 1
     - in
     - west
     - eng_clk
     - 45%
     - First beat of a completion, ``cpl_hdr`` valid
   * - ``cpl_eop``
     - 1
     - in
     - west
     - eng_clk
     - 45%
     - Last beat of a completion
   * - ``cpl_hdr``
     - 96
     - in
     - west
     - eng_clk
     - 45%
     - Completion header, DW0 in ``[31:0]``, DW1 in ``[63:32]``, DW2 in
       ``[95:64]``
   * - ``cpl_data``
     - 512
     - in
     - west
     - eng_clk
     - 45%
     - Payload, byte lane i in ``[8i+7:8i]``
   * - ``req_valid``
     - 1
     - in
     - north
     - eng_clk
     - 40%
     - A read request is present
   * - ``req_stream``
     - 4
     - in
     - north
     - eng_clk
     - 40%
     - Stream of the read
   * - ``req_addr``
     - 8
     - in
     - north
     - eng_clk
     - 40%
     - Start offset of the read in its 256-byte window
   * - ``req_len``
     - 9
     - in
     - north
     - eng_clk
     - 40%
     - Length of the read in bytes, 1 to 256
   * - ``req_ready``
     - 1
     - out
     - north
     - eng_clk
     - 40%
     - The request present is accepted at the next edge if ``req_valid``
       is 1
   * - ``req_tag``
     - 8
     - out
     - north
     - eng_clk
     - 40%
     - Tag given to the request accepted in this cycle
   * - ``rel_ready``
     - 1
     - in
     - east
     - eng_clk
     - 55%
     - The hub takes the beat offered
   * - ``rel_valid``
     - 1
     - out
     - east
     - eng_clk
     - 55%
     - A release beat is offered
   * - ``rel_data``
     - 512
     - out
     - east
     - eng_clk
     - 55%
     - Read bytes, byte lane i in ``[8i+7:8i]``
   * - ``rel_tag``
     - 8
     - out
     - east
     - eng_clk
     - 55%
     - Tag of the read
   * - ``rel_stream``
     - 4
     - out
     - east
     - eng_clk
     - 55%
     - Stream of the read
   * - ``rel_sop``
     - 1
     - out
     - east
     - eng_clk
     - 55%
     - First beat of a read
   * - ``rel_eop``
     - 1
     - out
     - east
     - eng_clk
     - 55%
     - Last beat of a read
   * - ``rel_last``
     - 6
     - out
     - east
     - eng_clk
     - 55%
     - Last valid byte lane of the read's last beat, (len - 1) mod 64
   * - ``rel_err``
     - 1
     - out
     - east
     - eng_clk
     - 55%
     - The read ended with an error and carries no payload
   * - ``fab_clk``
     - 1
     - in
     - south
     - 
     - 
     - Fabric clock, 2.5 ns, asynchronous to both link clocks
   * - ``ahb_hresetn``
     - 1
     - in
     - south
     - fab_clk
     - 50%
     - Fabric bus reset, synchronous
   * - ``ahb_hsel``
     - 1
     - in
     - south
     - fab_clk
     - 50%
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - south
     - fab_clk
     - 50%
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - south
     - fab_clk
     - 50%
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - south
     - fab_clk
     - 50%
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - south
     - fab_clk
     - 50%
     - Transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - south
     - fab_clk
     - 50%
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - south
     - fab_clk
     - 50%
     - The previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - 32
     - out
     - south
     - fab_clk
     - 50%
     - Read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - south
     - fab_clk
     - 50%
     - Always 1
   * - ``ahb_hresp``
     - 1
     - out
     - south
     - fab_clk
     - 50%
     - Always 0 (OKAY)
   * - ``scan_clk``
     - 1
     - in
     - south
     - 
     - 
     - Scan clock, 10.0 ns, used in shift only
   * - ``scan_mode``
     - 1
     - in
     - south
     - scan_clk
     - 50%
     - 1 selects ``scan_clk`` for both clock trees, 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - south
     - scan_clk
     - 50%
     - 1 shifts the chains, 0 captures, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - south
     - scan_clk
     - 50%
     - Chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - scan_clk
     - 50%
     - Chain outputs

The asynchronous inputs are synchronized inside the block and may change at
any time, within the rules below. ``rel_ready`` takes the release budget,
because the requirements give it none of its own. In full and half modes
``scan_mode`` and ``scan_en`` are held at 0.

Tag port
========

The requester offers a read with ``req_valid``, its stream, its start offset
and its length. ``req_addr`` is the low byte of the read's host address, so
that the completer's Lower Address can be checked against the window. A
request must satisfy 1 <= ``req_len`` <= 256 and ``req_addr`` + ``req_len`` <=
256. Requests outside these limits are not specified.

``req_ready`` comes from registers alone. It is 1 in a cycle exactly when all
of the following hold:

* the engine is out of reset and holds a configuration, and the tag limit and
  stream terms below follow it
* ``req_valid`` was 1 at the previous rising edge of eng_clk
* the synchronized ``pause_req`` is 0
* a free tag exists
* the count of tags in use is below TAG_LIMIT (taken as ``NUM_TAGS`` when
  larger)
* each metadata write queue holds at most two requests in the cycle. A
  request accepted in cycle c joins both queues at the end of cycle c+1, so it
  counts from cycle c+2, and it leaves a queue, oldest first, at the end of
  the first cycle after c+1 in which that copy is not read. The ingress copy
  is read in cycle c+1 for a beat with ``cpl_sop`` on the pins in cycle c
  whose tag has had no completion reach its closing beat (section Payload
  and beats) since its hand-out, and
  its queue writes nothing in that cycle. The release copy is read when a tag
  moves up to third place in its stream list (cre Specification, section
  Stream lists and release), which the ports do not show exactly. A request
  taken at the previous edge is not counted yet, so the queue can still take
  a fourth
* no request with ``req_len`` of 64 or less was accepted at the previous
  rising edge
* if a request was taken at the previous edge, every stream is enabled and
  below its QUOTA after it; otherwise the stream that ``req_stream`` named at
  the previous edge is enabled and below its QUOTA

A tag is in use from its hand-out until it returns to the pool or is retired,
so a retired tag counts neither in the total nor in its stream's count. The
tag limit and stream terms are registered from the configuration and the
counts, so they follow a change one cycle after the engine takes it.
``req_tag`` is valid whenever ``req_ready`` is 1 and names the tag given to
the request accepted in that cycle. The order of tags is free. A tag handed
out is never one in use or retired.

The requester holds ``req_stream``, ``req_addr`` and ``req_len`` unchanged
while ``req_valid`` is 1 and the request has not been accepted. To change or
withdraw a request, for example to serve another stream while one is blocked,
it takes ``req_valid`` to 0 for at least one cycle. A new request may follow an
accepted one in the next cycle, and it can be accepted in that cycle while
every stream has room and the accepted one was longer than 64 bytes.
Otherwise a request is accepted one cycle after it is first offered at the
earliest. ``req_ready`` never depends on the port's inputs
in the same cycle, because the port budgets of 40% in and 40% out leave no time
for a path through the block.

The engine never holds more tags in use than TAG_LIMIT in total, nor more than
QUOTA for a stream. Every accepted request is released once, as its data beats
or as one error beat, in its stream's order, unless an engine reset comes
first.

Completion format
=================

Header fields
-------------

``cpl_hdr`` is valid in the beat with ``cpl_sop``. Its double words carry the
PCIe numbering, in which bit 31 of a DW is the most significant bit of its
first byte. The engine uses the fields below and checks no other field.

=================  ================  =======================================
Field              ``cpl_hdr`` bits  Use
=================  ================  =======================================
Length             ``[9:0]``         Payload DWs, 0 meaning 1024
Completion Status  ``[47:45]``       000 SC, 001 UR, 100 CA; the
                                     reserved 011, 101, 110 and 111 as
                                     UR; 010 malformed
Byte Count         ``[43:32]``       Bytes left in the read, this
                                     completion included
Tag                ``[79:72]``       Tag of the read
Lower Address      ``[70:64]``       Low seven bits of the address of the
                                     first byte
=================  ================  =======================================

The fields are those of the PCI Express Base Specification, section Completion
Rules, and the splitting of a read follows its section Data Return for Read
Requests with a read completion boundary of 64 bytes.

Payload and beats
-----------------

A completion takes one or more beats. ``cpl_sop`` marks the first and
``cpl_eop`` the last, and both are 1 in a completion of one beat. The beats of
one completion come in order, and ``cpl_valid`` may be 0 between them, while
the ingress holds its state. Completions never interleave. The first payload
DW sits in byte lanes 0 to 3 of the first beat, and beat k carries the window
bytes from (place & ~3) + 64k to (place & ~3) + 64k + 63. A completion of
Length L DWs takes ceil(L / 16) beats, and it may span several 64-byte blocks
of the window.

A completion acts on its tag once, at its closing beat, which is the beat with
``cpl_eop`` or beat number ceil(L / 16), whichever comes first. A beat with
``cpl_sop`` starts a new completion even while another one is open, and the
open one is then dropped. It is not counted and its tag keeps its state, so a
completion sent again after it is taken as usual (the read's first completion
if no completion of the read has reached its closing beat), and without one
the read ends later, through a timeout or a malformed completion. A beat
without ``cpl_sop`` outside an open completion, such as a beat after the
closing beat of a completion that ended early, is dropped and not counted, and
no tag changes.

Place and bytes carried
-----------------------

For a read with start offset s and length n, let r be the bytes of the read not
yet received, R = s + n its end in the window and BC the completion's Byte
Count. Then:

* the place of the completion in the window is P = s + n - BC
* its payload ends at E = (P & ~3) + 4 x Length
* it is the last completion of its read when E >= R
* it carries the bytes from P to the smaller of E and R

A well-formed completion has BC = r, so its place is the first byte not yet
received. The first completion of a read therefore has P = s.

Malformed completions
---------------------

A completion for an open tag is malformed when any of the following holds.

=====  ========================================================================
Class  Condition
=====  ========================================================================
M1     Byte Count differs from the bytes remaining r (for the first completion
       of a read, from the read length, which means it does not start at the
       read's start).
M2     Lower Address differs from P[6:0].
M3     The completion is the last (E >= R) and E differs from R rounded up to
       a multiple of 4.
M4     The completion is not the last (E < R) and E is not a multiple of 64.
M5     ``cpl_eop`` does not come on beat number ceil(Length / 16), counting
       the first beat as 1.
M6     Completion Status is 010 (Configuration Request Retry Status, which
       a read never receives).
=====  ========================================================================

A malformed completion is dropped, its tag ends and is released as an error
beat in its stream's order, and the tag is then retired until the next engine
reset. CNT_MALFORMED counts it. Under M5 the payload of the beats before the
closing beat may already be written into the slot, which is never released.

Error status and unexpected completions
---------------------------------------

A completion with error status for an open tag ends the tag without the checks
M1 to M5. Error status is UR (001), CA (100) or a reserved value (011, 101,
110, 111), which the PCI Express Base Specification, section Completion
Handling Rules, has the receiver treat as UR. The tag is released as an error
beat in its stream's order and returns to the pool after that beat.
CNT_ERRSTATUS counts it, and its beats up to ``cpl_eop`` carry nothing that the
engine uses. A completion with error status ends its read, as the PCI Express
Base Specification's completion rules make it the read's last completion, so
the transaction layer passes no later completion of that read. One that came
would find the tag free or handed out again.

A completion for a tag that is not open, that is a free, ended or retired tag
or one at or above ``NUM_TAGS``, is dropped and counted in CNT_UNEXPECTED. No
tag changes.

A completion gives at most one count, at its closing beat. A completion for a
tag that is not open is unexpected whatever its fields. For an open tag, UR,
CA and the reserved values give error status, status 010 is malformed (M6),
and an SC completion is malformed if any of M1 to M5 holds.

Timeout
-------

Every TIMEOUT eng_clk cycles a tick advances the age of every open tag, and
every completion of the tag that reaches its closing beat clears its age. A
tag whose age reaches 3 ends, is released as an error beat in its stream's
order, is retired and is counted in CNT_TIMEOUT. The engine checks one tag per
cycle and spends a second cycle on each tag that it ends, and it ends a tag
only in a cycle in which no completion ends a read. A tag whose age has reached
3 therefore ends within 2 x ``NUM_TAGS`` cycles without a completion end, or
within ``NUM_TAGS`` + 1 such cycles when no other tag times out in that time.
A tag that has a completion in flight when it is checked waits for the next
check. An open tag thus ends between two and three intervals after its hand-out
or its last completion, plus that delay. With TIMEOUT at 0 no tick occurs and
ages hold. After TIMEOUT changes, the first tick comes at most the new
interval after the engine takes the value. The interval counts eng_clk cycles,
so it lasts twice as long in half mode.

Release format
==============

A read of len bytes leaves as ceil(len / 64) beats. Beat k carries the read's
bytes 64k to 64k + 63 from byte lane 0. On every beat ``rel_tag`` and
``rel_stream`` name the read, ``rel_last`` is (len - 1) mod 64 and
``rel_err`` is 0. ``rel_sop`` marks the first beat and ``rel_eop`` the last.
Lanes above ``rel_last`` in the last beat are 0.

A read that ended through error status, a malformed completion or a timeout
leaves as one beat with ``rel_sop``, ``rel_eop`` and ``rel_err`` at 1,
``rel_data`` and ``rel_last`` at 0, and ``rel_tag`` and ``rel_stream`` set.

The reads of one stream leave in the order in which their requests were
accepted, each with its beats in order. Beats of different streams can
interleave beat by beat, so the hub separates them by ``rel_stream``. A read
can be released only after all its completions have arrived.

Once ``rel_valid`` is 1, the beat and ``rel_valid`` are held unchanged until
the hub takes the beat, except at an engine reset. ``rel_valid`` does not
depend on ``rel_ready``. A tag returns to the pool when the last bank read of
its read is issued, so it can be handed out again before the hub has taken the
last beat of that read. The hub must use ``rel_tag`` only to name the read of
the beat that carries it.

With nothing contending, the first beat of a read is offered within the
completion to release latency of the cre Specification, section Completion to
release latency, after the last beat of its last completion.

AHB-Lite
========

The slave follows the AMBA 3 AHB-Lite Protocol Specification, without wait
states or error responses. An address phase is taken at a rising edge of
``fab_clk`` at which ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are 1. IDLE and BUSY transfers are not taken. The data phase is
the following cycle. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0.

A write takes ``ahb_hwdata`` at the end of its data phase, and the register
holds the new value from the next cycle. A read in the next transfer returns
it. A read returns ``ahb_hrdata`` during its data phase, and ``ahb_hrdata`` is
undefined outside a read's data phase. ``ahb_haddr[1:0]`` are ignored. Only
word transfers (``ahb_hsize`` of 2) are defined, and any other size acts as a
word transfer. Bursts are taken as sequences of single transfers. An unmapped
address reads 0, and a write to it is ignored. Reads never wait on the engine,
so a stopped eng_clk cannot hold the bus.

Registers
=========

The registers are 32-bit words at byte addresses. Bits not listed read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 36 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - read only
     - ``[8:0]`` NUM_TAGS
     - ``NUM_TAGS``
   * - 0x004
     - TAG_LIMIT
     - read/write
     - ``[8:0]`` LIMIT, tags in use at most
     - ``NUM_TAGS``
   * - 0x008
     - TIMEOUT
     - read/write
     - ``[15:0]`` INTERVAL, tick interval in eng_clk cycles, 0 disables the
       timeout
     - 0xFFFF
   * - 0x00C
     - STATUS
     - read only
     - ``[8:0]`` OUTSTANDING, tags in use. ``[24:16]`` RETIRED, retired
       tags.
     - 0
   * - 0x010
     - CNT_UNEXPECTED
     - read, any write clears
     - ``[15:0]`` completions for tags not open
     - 0
   * - 0x014
     - CNT_MALFORMED
     - read, any write clears
     - ``[15:0]`` malformed completions
     - 0
   * - 0x018
     - CNT_ERRSTATUS
     - read, any write clears
     - ``[15:0]`` completions with error status (UR, CA or a reserved
       value)
     - 0
   * - 0x01C
     - CNT_TIMEOUT
     - read, any write clears
     - ``[15:0]`` timed-out tags
     - 0
   * - 0x040 + 4s
     - STREAM_CFG[s], s = 0 to 15
     - read/write
     - ``[0]`` ENABLE. ``[16:8]`` QUOTA, tags in use for the stream at most.
     - ENABLE 1, QUOTA ``NUM_TAGS`` (``NUM_TAGS`` x 256 + 1)

LIMIT and QUOTA read back as written. A value above ``NUM_TAGS`` acts as
``NUM_TAGS``, and 0 blocks every request, or every request of the stream. A
stream whose ENABLE is 0 has no request accepted, and its reads already
accepted are released as usual.

Configuration transfer
----------------------

The fabric side sends the whole configuration (LIMIT, INTERVAL, every ENABLE
and QUOTA) and the pending counter clears to the engine in rounds that follow
one another without pause. After a write to TAG_LIMIT, TIMEOUT or a
STREAM_CFG, the next round that starts is applied, and the engine takes every
field in one cycle. The tag port follows the new TAG_LIMIT and STREAM_CFG
values from the next cycle. Writes that come while a round is in flight are
applied together, with their latest values, by the next round. A write is in
force at the tag port within the time that the cre Specification, section
Configuration handshake, gives. Until then the engine uses the values it held
before. Reads of read/write registers return the fabric side's values at once.

Counters and status
-------------------

The counters and STATUS live in the engine and are copied to the fabric side
without pause. A read returns the last copy, whose age the cre Specification,
section Configuration handshake, bounds. One copy holds the counters and
STATUS of one engine cycle, so a counter read after another never shows an
older cycle than the first. Each counter counts its events and
stops at 0xFFFF. A write to a counter, whatever its data, sets its fabric
copy to 0 at once and clears it in the engine when the next round takes the
clear. An event in the engine cycle that takes the clear is not counted. Until
a copy made after the clear arrives, reads return 0, and they never return the
value from before the clear.

Pause and rate switch
=====================

The link rate changes only while the link is in recovery, when no completion
arrives, but reads stay outstanding. The controller and the engine then stop
the tag and release ports by a handshake.

#. The controller raises ``pause_req``.
#. Once the engine has synchronized it, ``req_ready`` is 0 and the release
   starts no new beat. Beats already in the release pipeline are still offered
   and the hub must take them.
#. ``pause_ack`` rises once no beat is pending, with ``rel_valid`` 0 and the
   release pipeline empty, and stays 1 while the synchronized ``pause_req`` is
   1.
#. The controller changes ``rate_sel``. It changes it only while
   ``pause_ack`` is 1 or while ``eng_rst_n`` is 0, and may change it again at
   any time then, with no minimum time between two changes. At power-up it
   holds ``rate_sel`` steady while ``eng_rst_n`` is held low (cre Integration
   Notes, section Resets).
#. The clock multiplexer moves eng_clk to the link clock that the last value
   of ``rate_sel`` selects within the time T_sw that the cre Specification,
   section Rate switch, gives, counted from the last change. No eng_clk pulse
   is shorter than half a ``lnk5_clk`` period, whatever ``rate_sel`` does.
#. The controller lowers ``pause_req`` once its own side runs on the new clock
   and at least T_sw after it last changed ``rate_sel``.
#. ``pause_ack`` falls in the cycle after the synchronized ``pause_req`` falls,
   and the tag and release ports run again.

``cpl_valid`` must be 0 while ``pause_ack`` is 1. Completions that arrive
while ``pause_req`` is 1 and ``pause_ack`` is still 0 are taken as usual. A
pause can fall between two beats of one read, whose remaining beats follow it.
If ``pause_req`` falls before ``pause_ack`` rises, the engine resumes and
``rate_sel`` must not change. A read that was outstanding across the switch is
completed and released normally on the new clock.

Resets
======

The minimum lengths of both resets are rules of the cre Specification, section
Resets. No port accepts a transfer while the logic behind it is in reset.

Engine reset
------------

``eng_rst_n`` is asserted only together with the transaction layer's reset,
which discards every outstanding read, so no completion issued before the reset
arrives after it. It takes effect when the synchronized reset rises, which is
at most S + 1 eng_clk cycles after ``eng_rst_n`` falls, S being the
synchronizer depth of the cre Specification, section Engine reset. Transfers in
those cycles are taken and then lost with everything else. eng_clk keeps
running through the reset.

While the engine is in reset, ``req_ready``, ``rel_valid`` and ``pause_ack``
are 0, and completion beats are ignored and not counted. The reset frees
every tag, retired tags included, forgets every outstanding read, empties the
stream lists, clears the counters and STATUS and discards the engine's
configuration. A beat offered on the release port and not yet taken is
withdrawn, and every read not released in full is lost. The requester and the
hub learn of the reset from the controller.

On the fabric side nothing changes. AHB-Lite transfers complete without wait
states during the engine reset, the registers keep their values, and counter
and STATUS reads return the last copy until the engine's cleared values are
copied across. A round in flight when the engine enters reset is not applied.

When the reset ends, the engine holds no configuration. It acknowledges the
first round without applying it and applies the second, and it keeps
``req_ready`` at 0 until the tag port follows that configuration, within the
time that the cre Specification, section Configuration handshake, gives. The
first request that it takes follows the registers' current values, including
any write made during the reset. The engine leaves reset when the
synchronized reset falls, at most S + 1 eng_clk cycles after ``eng_rst_n``
rises. A completion beat before then is ignored or counted as unexpected
(free), and from then on a completion is unexpected until its tag is handed
out, because every tag is free.

Fabric reset
------------

While ``ahb_hresetn`` is 0, no address phase is taken, ``ahb_hreadyout`` is 1
and ``ahb_hresp`` is 0, and a data phase that falls in the reset cycle is
ended with its write data discarded. The registers return to their reset
values. An address phase in the first cycle with ``ahb_hresetn`` at 1 is taken
as usual, and a write there takes effect and is sent to the engine by the
first round after the reset, which starts after the hold-off that the cre
Specification, section Fabric reset, gives.

The engine keeps running on the configuration it last took, and it keeps
counting. The counter and STATUS copies read 0 until the next copy arrives and
then return the engine's values, so a fabric reset does not clear the counters.
A round in flight at the fabric reset is taken by the engine whole or not at
all, never as a mix of old and new fields and never as the reset values.
Whether the engine takes a counter clear whose data phase ends less than the
time that the cre Specification, section Configuration handshake, gives for a
write to be in force (with a rate switch in that time, that time and the
switch's eng_clk gap) before the first fab_clk edge with ``ahb_hresetn`` at 0
is free. An earlier clear has been taken. The next configuration write applies the
whole register set, the reset values of registers not written since included.
An engine that holds no configuration during or after a fabric reset takes the
fabric side's current values from the next round that it applies.

Both resets together
--------------------

With both resets asserted, each side behaves as above, and the engine leaves
reset with the reset values of the registers, or with any values written after
the fabric reset ended.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A request and a completion in one cycle, for different tags
     - Each is handled as if alone.
   * - A completion whose first beat comes in the cycle in which its tag is
       handed out, or in the next cycle
     - Free. It is taken as a completion of the new read or counted as
       unexpected. From the second cycle after the hand-out it is taken.
   * - A metadata read of a tag whose request is still in the write queue
       (first completion or list promotion)
     - The read returns the request's values from the queue. Nothing of it is
       seen at the ports.
   * - A bank written and read in one cycle
     - The release read goes first and the granule waits in the bank's write
       buffer. The slot is complete only after the buffer has written it.
       Only the latency is seen at the ports, and it stays within the
       completion to release latency.
   * - Back-to-back completions to one tag, the second starting in the cycle
       after the first ends
     - Both are taken as if apart. The second sees the bytes remaining and
       the state left by the first, so it is unexpected if the first ended
       the read.
   * - A completion whose first beat comes before the ``cpl_eop`` of the open
       completion
     - The open completion is dropped without a count and its tag keeps its
       state. The new completion is taken as usual.
   * - A timeout and a completion of the same tag in one cycle
     - Free. The tag times out and the completion counts as unexpected, or
       the completion is taken and clears the age. A completion that arrives
       after the tag has been released as timed out is unexpected.
   * - A completion for a free, ended or retired tag
     - Dropped and counted in CNT_UNEXPECTED. An ended tag is still released
       as before.
   * - A tag returned and a request accepted in one cycle
     - Both take place. Whether the returned tag can be the one handed out in
       that cycle is free.
   * - A configuration write under traffic
     - The engine takes the whole configuration in one cycle, and the tag
       port follows the new limit and stream values from the next cycle.
       Requests accepted up to that cycle follow the old values and later
       ones the new. Reads in flight are not affected.
   * - TAG_LIMIT lowered below the tags in use
     - No tag is taken back. ``req_ready`` stays 0 until the count falls below
       the new limit.
   * - QUOTA of a stream lowered below its tags in use
     - As for TAG_LIMIT, for requests of that stream only.
   * - A stream disabled with a request pending
     - The request is not accepted while the stream is disabled. Requests of
       other streams are accepted once the requester offers them. Reads of the
       stream already accepted are released in order.
   * - Every tag retired
     - ``req_ready`` stays 0 until the next engine reset.
   * - A counter at 0xFFFF and a further event
     - The counter stays at 0xFFFF. A clear restarts it from 0.
   * - A counter clear and an event in one engine cycle
     - The counter holds 0 after that cycle, and the event is not counted.
   * - Events of different counters in one cycle
     - Each counter counts its own.
   * - An AHB-Lite write followed by a read of the same register
     - The read returns the written value for a read/write register.
   * - A pause while a read is being released
     - The read stops after the beats already in the pipeline and continues
       after the pause.
   * - An engine reset during a transfer on any port
     - As in Engine reset. The fabric side is not affected.
   * - A fabric reset during an AHB-Lite transfer or a configuration round
     - As in Fabric reset. The engine is not affected.
   * - An access in the first cycle after a reset
     - Taken as usual on the AHB-Lite port. After an engine reset the tag port
       first waits for the configuration, and a completion is unexpected.
