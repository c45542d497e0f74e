=================
cre Design Review
=================

Before any design work the plan of the cre block was checked against the
requirements, with the requirements and the plan as the only inputs, in three
passes: one on ordinary operation, one on limits, errors and mode changes, and
one on the budgets. Each pass worked concrete cases through the plan step by
step and recomputed its budgets, and a fault was kept only where a failing case
showed it. A fault found in two passes is listed once. Rows R1 to R12 come from
these passes and rows R13 to R15 from a second reading of the plan. Every fix
is part of the cre Specification and the cre Interface Specification, and each
row names the testbench run or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 11 34 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 256-byte reads returned as four 64-byte completions make every beat a
       first beat. The ingress reads its metadata copy in every cycle, a
       request's write never finds a free cycle, and the link settles at 80%,
       or 67% for 128-byte reads split in two.
     - fatal to throughput
     - The ingress reads its copy only for the first completion of a tag.
       Later completions are checked against the next 64-byte block that the
       scoreboard keeps. Each copy then serves one read and one write per
       read, so reads over 64 bytes run at full rate and shorter ones at one
       per two cycles, a limit of the fixed macros.
     - workload (``FIGURE throughput_pct`` at least 99), unaligned (short-read
       rate)
   * - R2
     - One stream, 256-byte reads at offset 0, two reads interleaved as
       64-byte completions. The ingress always wins the banks that the head
       needs, and the release gets one beat in two cycles, or one in four
       with four reads interleaved.
     - fatal to throughput on one stream
     - A release read wins its bank. The displaced granule waits in a write
       buffer of two entries per bank, and the arbiter avoids a bank whose
       buffer is full or may be filled by the write now in stage 4. A slot is
       complete once its granules have left the buffers.
     - onestream, ``make model`` (pipeline model)
   * - R3
     - One stream with complete slots A, B and C. B's start can be read only
       after A's last beat makes B the head, so each change of head loses one
       or two cycles (67% to 80% for 256-byte reads).
     - serious
     - Each stream keeps its first three tags in registers, the head and the
       second with their complete bit and metadata, so the head can move up
       in every cycle.
     - onestream
   * - R4
     - The kit's SRAM models OR each write into the old word. At the first
       reuse of a tag the metadata read back is merged, and a good completion
       is dropped as malformed.
     - serious for every simulation
     - The SRAM wrappers carry the project's own models, in which a write
       replaces the word and read data is unknown after a cycle without chip
       enable.
     - workload and latency1us, which reuse every tag many times on the
       project's macro models
   * - R5
     - At 1 us of read latency a tag lives about 1,021 cycles against 1,024
       allowed by 256 tags of four beats. At 224 tags the port runs at about
       88%.
     - minor
     - The specification derives the full-rate latency as 4 x NUM_TAGS - 21
       cycles, the tag returns at its last bank read, the workload runs at
       700 ns, which every accepted NUM_TAGS covers, and a second run checks
       1 us at 256 tags.
     - workload, latency1us
   * - R6
     - An engine reset frees tag 0 while a split read of tag 0 is still on the
       link. A new read takes tag 0, the old completions match its Byte Count
       and Lower Address, and the new read is released with the old data.
     - serious
     - ``eng_rst_n`` is the link reset, asserted only with the transaction
       layer's reset, which discards every outstanding read. The testbench's
       completer drops its completions in flight at an engine reset.
     - resets (engine reset in mid-traffic, tag reuse right after it),
       ``make model`` (message model)
   * - R7
     - The transaction layer drops the third completion of tag 9. Nothing
       ends tag 9, its stream never releases again and reaches its quota, and
       its next request blocks the tag port for every stream.
     - serious
     - A completion timeout. A 2-bit age per tag advances on a tick set over
       AHB-Lite and any completion of the tag clears it. At age 3 the tag is
       released with ``rel_err``, retired until the next engine reset and
       counted.
     - errors (dropped completion), ``make model`` (message model)
   * - R8
     - An engine reset taken while idle finds every root gate but the
       always-on one closed. Registers with synchronous reset get no edge and
       keep their power-up values, and the first request is appended to a
       list with random contents.
     - serious
     - The synchronized reset is ORed into every root-gate enable ahead of its
       flop, and the minimum reset length counts that cycle.
     - resets (engine reset from idle, configuration in force after it)
   * - R9
     - After an engine reset alone the engine's configuration is lost while
       the registers still read the programmed values. After a fabric reset
       through a two-flop synchronizer, a write in the first cycle after it
       is lost.
     - serious
     - The whole configuration crosses in every round of a handshake that
       never stops. After its reset the engine acknowledges the first round
       without applying it, applies the second and holds ``req_ready`` at 0
       until then. The fabric side uses ``ahb_hresetn`` directly, timed as an
       AHB-Lite input.
     - resets (access in the first cycle after each reset), regs
       (configuration in force after an engine reset)
   * - R10
     - The ingress root gate opens one cycle after its enable. A beat that
       follows an idle cycle arrives while the gate is closed and is gone
       before it opens, and completions are never back-pressured.
     - fatal, completions lost
     - The ingress input registers are on the always-on branch and count in
       the idle power.
     - idle (bursts whose first beat follows an idle cycle)
   * - R11
     - A 128-byte read at window offset 32 is two beats in but three
       window-aligned beats out, so such traffic needs 1.5 beats out per
       cycle and holds the link to 67%.
     - serious for unaligned reads
     - The release packs each read from byte lane 0 as ceil(len / 64) beats,
       with a rotate before the output register.
     - unaligned (128-byte reads at offset 8, random lengths and offsets)
   * - R12
     - The release outputs must leave the east pins 420 ps after the link
       clock edge at the west pins, which leaves 70 ps for clock to output at
       350 ps of insertion delay.
     - none
     - Not a fault. Port budgets count from the mean arrival of eng_clk at the
       block's registers, which the chip balances against the controller's and
       the hub's trees within the insertion limit. The release registers sit
       at the east edge within the skew window.
     - sign-off timing of mode full (release output budget)
   * - R13
     - A rate switch while the requester and the hub keep running. Nothing
       stops the tag and release ports while eng_clk moves to the other link
       clock, so a request or a release beat can be lost or taken twice.
     - serious
     - A ``pause_req`` and ``pause_ack`` handshake. While paused the tag port
       accepts nothing and the release starts no new beat, ``pause_ack``
       rises once no beat is pending, and ``rate_sel`` changes only while
       ``pause_ack`` is 1.
     - rateswitch (50 switches with reads outstanding)
   * - R14
     - With granule g held in bank g, a 128-byte read at window offset 8
       writes granule 4 once and reads it for both beats. Bank 4 then needs 3
       accesses per 2 cycles, which limits such reads to 67% of full rate.
     - serious for unaligned reads
     - Granule g of tag t is held in bank (g + t[3:0]) mod 16, which spreads
       the load to 19 accesses per 32 cycles on every bank.
     - unaligned (128-byte reads at offset 8)
   * - R15
     - Shift mode set ``scan_en`` to 1 by case analysis, so scan capture
       between the eng_clk and fab_clk trees was never timed for hold.
     - serious
     - In shift only ``scan_mode`` is set. ``scan_en`` stays free, so shift
       and capture are both timed at 10 ns and hold between the trees is
       repaired there.
     - sign-off timing of shift

Release 1.2
===========

The plan of release 1.2 (cre Specification, section Leaf clock gates) was
read against the requirements and the released specification in one further
pass, with those two as its only inputs. It worked cases in ordinary
operation, at resets, mode changes and scan, and against the clock, timing,
power and area budgets. Rows R16 to R19 are its faults, and the
specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 11 34 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - The plan ORed the synchronized engine reset into every leaf enable.
       ``timeout_q`` (16 bits on ``clk_fab``, reset to 0xFFFF by
       ``ahb_hresetn``, loaded by an AHB-Lite write) then gets no edge in a
       fabric reset alone, so the first read after the reset returns the
       value written before it (0x0100 in the case worked), and the counter
       copies keep their counts. In an engine
       reset alone its gate opens on every fab_clk edge and loads whatever
       ``ahb_hwdata`` holds, which the next configuration round carries into
       the timeout tick, and ``rst`` reaches a fab_clk enable without a
       synchronizer.
     - serious
     - A gated group takes only the reset of its own domain into its leaf
       enable: ``rst`` on the eng_clk branches, ``ahb_hresetn`` on
       ``clk_fab``. Groups without a reset take none.
     - resets (each reset alone and in mid-traffic, an access in the first
       cycle after it), ``make reset-sim``, sign-off ``crossings`` (no
       unlisted crossing)
   * - R17
     - The plan gave each group one leaf gate, driving its registers through
       at most one buffer level. The 552 ingress input registers follow the
       west pins over 165 um, and the skid entries and output register the
       east pins, so a gate in the middle of such a group drives buffers
       82 um away on one net, and the tree builder has nothing below the
       gate to balance against 16.4 ps of skew margin.
     - serious
     - A wide group is cut into slices of at most 32 registers, about one
       leaf buffer's load, with a gate for each slice and one enable for
       the whole group.
     - ``make measure`` (skew within 80 ps and insertion within 350 ps in
       full and half, routed)
   * - R18
     - The plan counted the bank write registers, the bank read data and the
       ingress and release stage registers among the groups with hold
       multiplexers. They load in every cycle and have none (about 6,100
       flops), so gating them saves clock power and no cells, and the groups
       that do hold come to about 10,600 bits.
     - minor
     - The hold multiplexers of the release 1.1 netlist are counted before
       any change, and the groups that load in every cycle are left ungated
       in this release.
     - the before-and-after table of release 1.2 (hold multiplexers, cells,
       cell area)
   * - R19
     - In the workload the change stops the clocks of about 8,500 rarely
       loaded flops, but in idle only those of the 552 ingress input
       registers, so the idle ratio rises. Removing about 10,600
       multiplexers raises the SLVT share by a factor of about 1.13. The plan
       gave both only as figures after the change and budgeted neither.
     - minor
     - Both are derived before the change from the release 1.1 layout and
       activity, and the groups on the always-on and fabric branches (the
       engine and fabric sides of ``cre_regs``) are gated as well, with the
       resets of R16.
     - ``make measure`` (idle ratio within 15%, SLVT share within 35%)

The same pass worked these cases through the plan and found them holding:
``cpl_valid`` at its 45% input delay to a stage-0 leaf gate (about 350 ps of
slack in full), ``rel_ready`` to the output register's gates (about 210 ps),
``req_valid`` to the tag allocator's gates (about 420 ps), hold at the leaf
gates at the fast corner, the insertion delay with a leaf gate in place of a
leaf buffer (about 327 ps), back-to-back completions to one tag, the bank read
data gated by its valid, the three-entry end queue, the outline (a core about
213 um wide), an engine reset from idle, a rate switch with reads outstanding,
and scan shift and capture.

Release 1.4
===========

The plan of release 1.4, which rebuilds the eng_clk tree so that it is balanced
by arrival time where it is built and traces the rise of the static drop on
VDD, was read against the requirements and the released specification in one
further pass. It worked the routed tree of release 1.3 sink by sink, the
timing of the root-gate enables at the changed insertion delay, and the power
grid around the worst point of the drop. Rows R20 to R26 are its faults. The
tree designs that answer R20 to R24 were built and judged at global routing,
and none of them reached the 72 ps aim, so the tree of release 1.3 stands with
its check at the clock tree stage (run record Engine clock tree of release
1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 32 11 34 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - Given several clock nets, the tree builder balances each net on its
       own and leaves nets of very different size at different depths, so
       equal level counts do not give equal arrivals. Release 1.3's own tree
       had 87.1 ps of skew before the balance after routing.
     - serious
     - Trees balanced by arrival time were built three ways, with one driver
       for each region of every branch, and a fourth balanced leaf by leaf.
       Each was judged at global routing, and none improved on the tree
       builder's own tree, whose spread lies inside every region and not
       between regions. The clock tree stage now fails when the late arrivals
       of all sinks spread over more than 30 ps, the spread that leaves the
       80 ps limit no room.
     - the clock tree stage's spread check; ``make measure-tree`` and
       ``make measure-clock`` on the routed layout
   * - R21
     - ``clk_aon`` leaves the scan multiplexer with no root gate, so with
       equal levels below the gates its registers would arrive a gate delay
       ahead of the rest.
     - serious
     - The tree builder balances by arrival: on release 1.3's tree the
       always-on sinks take the edge from 286.6 to 307.9 ps, inside the
       spread of the gated branches, and the earliest sinks are on the bank
       branch. An always-on stage of a root gate's delay was built in the
       trials and gained nothing.
     - per-region arrivals of ``make measure-tree``
   * - R22
     - ``u_gate_meta`` drives both metadata copies, about 200 um apart. The
       east copy's forwarding words, behind six small buffers, are the latest
       sinks of release 1.3 (321.9 ps), and ``u_gate_bank`` spans both rows
       in the same way.
     - serious
     - A driver for each copy, each bank row half and each quarter of the
       other branches was placed at its sinks in the trials. The metadata
       copies then arrived within the rest, but the bank branch set the
       latest arrival and the skew did not fall. In release 1.4 the tree
       builder's own tree reaches both copies through eight or nine stages,
       the latest sink is in the stream lists, and the metadata branch ends
       2.3 ps before it.
     - per-region arrivals; insertion delay within 330 ps
   * - R23
     - The tree change had no routing check, and the top-level nets leave the
       clock root through the release's selection logic, the tightest area.
     - serious
     - Every trial was global-routed and its overflow and tightest area
       recorded. Release 1.4 routes with no overflow after M3 keeps a fifth
       of its tracks in hand in global routing, and detailed routing is
       clean.
     - ``make grt``; sign-off ``routing``
   * - R24
     - Gated registers sit behind a leaf gate and its buffer and were measured
       later than the ungated registers of the same unit.
     - minor
     - Measured on release 1.3: in each bank region the gated registers take
       the edge 9 to 13 ps after the ungated ones (medians). The tree builder
       already puts each leaf gate where a leaf buffer would stand. A leaf
       balance that slowed the ungated leaves was tried and came out later
       and no better balanced after routing.
     - per-region arrivals of ``make measure-tree``
   * - R25
     - The plan put the part of the skew beyond the spread of late arrivals
       on the derate alone, and about 18 ps of it was not explained.
     - minor
     - It is the Liberty input capacitance range: the early arrival takes the
       low end of each pin's range, about three quarters of the high end, so
       every stage sees less load and a sharper edge. With the derate off,
       the earliest sink of release 1.3 still takes the edge 20.5 ps earlier
       in the early analysis. The skew is the spread plus 45 to 51 ps, which
       gives the 30 ps allowance for 80 ps and about 22 ps for 72 ps.
     - run record Engine clock tree of release 1.4
   * - R26
     - The static drop on VDD rose to 2.02% while VSS stayed at 0.84%, and the
       same current flows through both rails.
     - minor
     - The bottom VDD rail of the band's first row above the south banks had
       no via to any M5 strap: the straps stopped at the macro grid's halo,
       one rail above it. The grid script takes that halo from the nearest
       rail, and VDD falls to the drop of the rest of the core.
     - sign-off ``ir`` before and after; the drop map of both rails

Release 1.5
===========

Release 1.5 mends seven defects at the ports and clock crossings. Four mends
change the plan: the clock multiplexer's handshake, the tag allocator's
hand-out order, the spacing of short reads at the tag port and the hold-off of
configuration rounds after a fabric reset. The other three (the always-on port
terms of ``req_ready``, the started bit set at a completion's closing beat and
the reserved Completion Status) change how the plan's rules are met. The
changed specification and interface were read against the requirements in one
independent pass, which worked each change through cases of timing, resets,
rate switches and errors. Rows R27 to R32 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 32 11 34 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - The hold-off after a fabric reset was derived with an eng_clk gap of
       12 ns, while the handshake multiplexer's T_sw is 17 ns. With eng_clk
       stopped 17 ns from the reset's first edge in half, the engine
       acknowledges the cut round until 25 ns, the first new round may start
       at 25 ns, the old acknowledge ends it early, and the round after it
       reloads the held data while the engine's synchronized request is 1.
     - serious
     - The hold-off is nine fab_clk cycles, so the first round starts 30 ns
       after the reset's first edge, and the derivation takes the gap as
       T_sw. The configuration handshake run stops eng_clk for 17 ns; with a
       hold-off of seven cycles it fails 30 of 8,704 cases.
     - ``make regs-sim``
   * - R28
     - A completion with error status and a Length of one DW closes at its
       first beat, but its ``cpl_eop`` can come later. Its tag returns to the
       pool and is handed to a read at offset 8 before that beat, which then
       set the new read's started bit, so the new read's first completion
       took its place from the expected block and was malformed. A completion
       for a free tag whose last beat comes after the tag is handed out does
       the same.
     - serious
     - The ingress closes its open completion at the closing beat that the
       scoreboard uses (``cpl_eop`` or the last beat by Length), and a
       hand-out of the open completion's tag disarms its close.
     - errors run, both cases
   * - R29
     - The bound for a counter clear to be taken, and for a write to be in
       force, assumed eng_clk running at one rate. A rate switch in a round
       stretches the round by its gap.
     - minor
     - The specification adds the gap of a rate switch and the length and
       hold-off of a fabric reset to its bounds, and the interface's rule on
       a clear before a fabric reset counts the gap.
     - specification, section Configuration handshake
   * - R30
     - The bound for ``req_ready`` after an engine reset did not count a
       fabric reset that cuts the round after it.
     - minor
     - The specification adds the fabric reset's length and hold-off to that
       bound.
     - specification, section Configuration handshake
   * - R31
     - A reserved status on a middle completion frees the tag while later
       completions of the read could follow; a late one would be written as
       the next read's data.
     - minor
     - A completion with error status is the read's last completion by the
       PCI Express Base Specification's completion rules. The interface
       states that the transaction layer passes no later completion of that
       read.
     - interface, section Error status and unexpected completions
   * - R32
     - The specification still said that a held ``req_valid`` can have a
       request taken in every cycle, which the short-read spacing breaks for
       reads of 64 bytes or less, and that the allocator offers a returned
       tag within two cycles, which the class rotation does not promise.
     - minor
     - Both sentences are corrected: a tag is back in the pool within two
       cycles and is offered when its class comes up.
     - specification, sections Root-gate enables and Tag lifetime

Tried and holding in the same pass: the multiplexer's exclusion for every
order of edges and changes of ``rate_sel`` (20,000 random sequences in a
timing model), its start from every state with ``rate_sel`` steady, T_sw of
17 ns and the 49 ns reset rule; the allocator's class rotation at a cold
start, with retired classes, a tag limit of 1 and a nearly empty pool; the
short-read spacing against the interface's ``req_ready`` terms and the
quota and limit terms; the always-on port terms cycle by cycle after idle,
after an engine reset and in a pause; the started bit with back-to-back
completions, cuts by another tag, stray beats and the macro enable counts; the
reserved status mapping; and the fabric-reset hold-off without a rate switch.
The output timing of ``req_ready``, which now passes a compare of the request
copy's length, was left to the placed and routed timing.
