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
