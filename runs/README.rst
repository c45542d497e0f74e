Runs
====

Every run below is at the slow corner (SS, 0.63 V, 100 C) with the 5% derate
and the setup uncertainty in. Placed timing uses placement parasitics and
ideal clocks, so it is a guide for the RTL and the floorplan, not sign-off.
Routed figures come from the sign-off command or, where it was not run to
its end, from the layout's own extracted parasitics, as the column says. Area
is the synthesized cell area with macros for the synthesis rows, and the
routed cell area (macros apart) for the routed rows.

.. csv-table::
   :header: Run, NUM_TAGS, Stage, Full WNS, Full TNS, Half WNS, Hold, Overflow, DRC, "Area, um2 (cells)"

   first synthesis, 256, synthesis, -45 (estimate), n/a, n/a, n/a, n/a, n/a, "37,122 (96,059)"
   first synthesis, 192, synthesis, n/a, n/a, n/a, n/a, n/a, n/a, "36,097 (90,619)"
   tag port region to band, 192, global place, -63.3, -262.5, +130.8, not run, n/a, n/a, "36,097"
   tag port in top 40 um, 192, global place, +14.1, 0, +184.1, not run, n/a, n/a, "36,097"
   request copy left free, 192, global place, +6.6, 0, +176.6, not run, n/a, n/a, "(90,522)"
   trial through the tree (before the tag port change), 192, clock tree, -121.8, -121.8, n/a, 1130 hold buffers, n/a, n/a, n/a
   trial to GDS (unstitched), 192, routed (sign-off timing), -38.0, -38.0, met, "-66.4 (shift, SS)", 13 tracks, 4, n/a
   first full pass f3f177d, 192, routed (sign-off), met (+36.9 own), 0, met (+500.4 own), "-29.5 (shift, FF)", 0, 0, "16,383 (90,112)"
   RTL freeze layout 81cf866, 192, routed (sign-off), see README, see README, see README, see README, 13 tracks, 0, "16,632 (104,810)"
   make signoff from a clean checkout 0b535b7, 192, routed (sign-off), +40.4, 0, +332.5, "+8.2 (FF)", 13 tracks, 0, "16,632 (104,810)"
   lockup latch moved 9110189, 192, routed (own measure only), n/a, n/a, n/a, n/a, 17 tracks, 0, n/a
   placement aim 0.9 and M6 straps 0.16 um 1c2439d, 192, "routed (sign-off, slack only)", +66.5, 0, n/a, "+9.3 (full, FF)", 0, 0, n/a
   final layout 67deb1f (clean clone), 192, routed (sign-off with --record), +44.7, 0, +330.8, "+6.0 (shift, FF)", 0, 0, "16,558 (103,692)"
   release 1.0 6f24320 (clean checkout), 192, routed (sign-off with the release bars), +44.7, 0, +330.8, "+6.0 (shift, FF)", 0, 0, "16,558 (103,692)"
   record run 9ed5851 (release 1.0 layout), 192, routed (sign-off with --record), +44.7, 0, +330.8, "+6.0 (shift, FF)", 0, 0, "16,558 (103,692)"
   release 1.1 c1163bb (clean checkout), 192, routed (sign-off with the release bars), +44.7, 0, +330.8, "+6.0 (shift, FF)", 0, 0, "16,558 (103,692)"
   release 1.2 gated RTL fcf02ea, 192, synthesis, n/a, n/a, n/a, n/a, n/a, n/a, "34,833 (77,321)"
   leaf gates as synthesized (ICGx2), 192, routed (own measure only), n/a, n/a, n/a, n/a, 1 track, 0, n/a
   record run c4bddba (release 1.2 layout), 192, routed (sign-off with --record), +89.0, 0, +334.4, "+8.3 (FF)", 1 track, 0, "15,247 (92,360)"
   release 1.2 53344a8 (clean checkout), 192, routed (sign-off with the release bars), +89.0, 0, +334.4, "+8.3 (FF)", 1 track, 0, "15,247 (92,360)"
   "write buffers, valid bits and pointers of a pair in a region", 192, global route, n/a, n/a, n/a, not run, 15 tracks, n/a, n/a
   "write buffers of each bank in a region", 192, global route, n/a, n/a, n/a, not run, 28 tracks, n/a, n/a
   "bank regions with write data drivers and every read data register", 192, global route, n/a, n/a, n/a, not run, 23 tracks, n/a, n/a
   "bank regions with write data drivers", 192, global route, n/a, n/a, n/a, not run, 1 track, n/a, n/a
   "the same with the read data of both west pairs", 192, global route, n/a, n/a, n/a, not run, 11 tracks, n/a, n/a
   "bank regions with write data drivers, over the bank alone", 192, global route, n/a, n/a, n/a, not run, 19 tracks, n/a, n/a
   "bank regions with the read data of the north-west pairs", 192, global route, n/a, n/a, n/a, not run, 26 tracks, n/a, n/a
   "bank regions over the bank alone, east pairs only", 192, global route, n/a, n/a, n/a, not run, 30 tracks, n/a, n/a
   "bank regions with the ingress's write registers", 192, global route, n/a, n/a, n/a, not run, 13 tracks, n/a, n/a
   "bank regions with the read data of the west end pairs", 192, global route, n/a, n/a, n/a, not run, 2 tracks, n/a, n/a
   "bank regions over the bank alone, west end read data (release 1.2 netlist)", 192, "routed (sign-off, slack only)", +42.9, 0, +328.5, "+8.7 (FF)", 0, 0, "15,634 (98,128)"
   "no bank regions, netlist without full adders", 192, global route, n/a, n/a, n/a, not run, 16 tracks, n/a, n/a
   "bank regions alone, netlist without full adders", 192, global route, n/a, n/a, n/a, not run, 1 track, n/a, n/a
   "no bank regions, write registers padded, aim 0.85", 192, global route, n/a, n/a, n/a, not run, 1 track, n/a, n/a
   "bank regions, padding, aim 0.9", 192, global route, n/a, n/a, n/a, not run, 1 track, n/a, n/a
   "bank regions, padding, aim 0.85, no clock balance", 192, "routed (own measure only)", "+57.6 (global route)", n/a, n/a, n/a, 0, 0, n/a
   "bank regions of the write side only, padding, aim 0.85", 192, clock tree, n/a, n/a, n/a, not run, 2 tracks, n/a, n/a
   "bank regions of the west end read data only, padding, aim 0.85", 192, clock tree, n/a, n/a, n/a, not run, 24 tracks, n/a, n/a
   "clock balance after routing, hold repair at 5 ps", 192, "routed (sign-off, slack only)", "+62.3 (worst of all modes)", 0, n/a, "+2.9 (FF)", 0, 0, n/a
   record run d507909 (release 1.3 layout), 192, routed (sign-off with --record), +77.8, 0, +332.3, "+7.0 (FF)", 0, 0, "15,637 (97,950)"
   release 1.3 f7ebe10 (clean checkout), 192, routed (sign-off with the release bars), +77.8, 0, +332.3, "+7.0 (FF)", 0, 0, "15,637 (97,950)"
   release 1.3 f7ebe10 (second clean checkout), 192, routed (sign-off with the release bars), +77.8, 0, +332.3, "+7.0 (FF)", 0, 0, "15,637 (97,950)"
   "release 1.3 rebuilt, tree before the balance", 192, "routed (own measure only)", n/a, n/a, n/a, n/a, 0, 0, n/a
   "tree trial 1, own top level, best version", 192, global route, n/a, n/a, n/a, not run, n/a, n/a, n/a
   "tree trial 2, whole tree with 41 region drivers", 192, global route, n/a, n/a, n/a, not run, 1 track, n/a, n/a
   "tree trial 3, always-on stage and metadata copy drivers", 192, global route, n/a, n/a, n/a, not run, 0, n/a, n/a
   "tree trial 4, leaf balance at the clock tree stage", 192, "routed (own measure only)", n/a, n/a, n/a, n/a, 0, 0, n/a
   "mended grid, M3 at a quarter in global routing", 192, "routed (own measure only)", n/a, n/a, n/a, n/a, 1 track, 0, n/a
   record run 5e7231c (release 1.4 layout), 192, routed (sign-off with --record), +62.8, 0, +332.6, "+9.8 (FF)", 0, 0, "15,709 (99,045)"
   release 1.4 9380727 (clean checkout), 192, routed (sign-off with the release bars), +62.8, 0, +332.6, "+9.8 (FF)", 0, 0, "15,709 (99,045)"
   tree builder's tree on the first 1.5 RTL ce90111, 192, clock tree (spread 54.9 ps at the stage), n/a, n/a, n/a, n/a, n/a, n/a, n/a
   stage check 45 ps on the merged RTL 265362e, 192, "routed (sign-off, slack only)", met, 0, met, met, 0, 0, n/a
   record run 984adef (release 1.5 layout), 192, routed (sign-off with --record), +24.8, 0, +304.5, "+7.1 (FF)", 0, 0, "15,651 (97,834)"
   release 1.5 first run c414e78 (clean checkout; 1 us step failed), 192, routed (sign-off with the release bars), +24.8, 0, +304.5, "+7.1 (FF)", 0, 0, "15,651 (97,834)"
   release 1.5 55b81a8 (clean checkout), 192, routed (sign-off with the release bars), +24.8, 0, +304.5, "+7.1 (FF)", 0, 0, "15,651 (97,834)"
   release 1.6 2d9da46 (clean checkout; release 1.5 layout), 192, routed (sign-off with the release bars), +24.8, 0, +304.5, "+7.1 (FF)", 0, 0, "15,651 (97,834)"
   handshake clock multiplexer ac52586, 192, global place, +30.0, 0, +570.2, not run, n/a, n/a, "34,873 (77,765)"

WNS and TNS are in ps, for eng_clk; "own" marks the layout's own extracted
parasitics read by the layout tool. In the last placed run fab_clk had +474.8
ps and shift +3,407.9 ps. The shift run before the RTL cut the tag port's stream term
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
- cts_tag_port.rst: the first clock trees, and the tag port's path that went
  to the RTL as a registered stream term.
- scan_stitch.rst: the eight chains, their lockup latches and the checks seen
  failing on edited layouts.
- netlist_sims.rst: the scan shift, reset and rate-switch simulations of the
  netlists.
- measurements.rst: insertion delay, skew, utilization, SLVT share and idle
  power on the routed layouts.
- first_pass.rst: the first whole sign-off run, what failed, and the clock tree
  trials.
- clock_measure.rst: the insertion delay counted from the west clock pin once,
  and three more tree trials.
- clean_signoff.rst: ``make signoff`` as one command from a clean checkout.
- mutants_queue.rst: the errors run's check of the metadata write queue, and
  the four survivors left.
- tag_alloc_proof.rst: the proof that the tag allocator never offers a tag at
  or above NUM_TAGS, and the bench's check of every accepted tag.
- clock_lockup.rst: the lockup latch alone on a leaf buffer, the earliest
  eng_clk sink, moved onto a loaded leaf.
- route_overflow.rst: the global routing overflow at the release's selection
  logic and the banks' pin edges, and the placement aim and M6 straps that
  remove it.
- route_overflow_1_3.rst: the M6 overflow of release 1.2 at bank 4's pin
  edge, the write side and west-end read data placed over each bank, the
  trials at global route on both netlists, and the clock balance and hold
  repair on the routed layout.
- timing_models_1_3.rst: the timing models' miss on ``rel_ready`` traced to
  the full adder's arcs from an output pin, the full adder left out, and the
  joint-input timing that the models' sessions turn off.
- power_release_1_2.rst: the cells behind the combinational power rise of
  release 1.2 and the flops' recovery below the derived figure.
- results_measurements.rst: the rate-switch and idle measurements, and the
  eng_clk phases after the tree.
- release_1_0.rst: ``make release`` of release 1.0 from a clean checkout.
- release_1_1.rst: ``make release`` of release 1.1 from a clean checkout, its
  record run and the layout compared with release 1.0's.
- leaf_gate_tree.rst: the floorplan of the gated RTL and the clock tree
  trials with leaf gates.
- release_1_3.rst: the record run and both ``make release`` runs of release
  1.3, and its figures against release 1.2.
- clock_tree_1_4.rst: the engine tree of release 1.3 read region by region,
  the part of the skew beyond the spread of late arrivals, the worst output
  setup of releases 1.2 and 1.3, the four tree designs that balance by
  arrival and the kept tree with its check at the clock tree stage.
- ir_drop_1_4.rst: the static drop on VDD traced to a cell rail with no via
  to its straps, and the grid's fix.
- release_1_4.rst: the record run and the ``make release`` run of release
  1.4, and its figures against release 1.3.
- release_1_2.rst: the record run and ``make release`` of release 1.2, its
  figures against release 1.1, the mutants that survive the held bench and
  the timing models' miss on ``rel_ready``.
- bench_power_checks.rst: the bench's checks of the macro enables, the macro
  clock stop and the timeout after idle, and the three mutants they catch.
- root_gates.rst: the root-gate monitor beside the bench's runs, the closing
  bound of six cycles and the closing delay of each gate.
- clk_mux_timing.rst: timing of the glitch-free multiplexer's enables against
  their own link clocks, why data checks stand in for gating checks, and the
  rising-edge enables failing.
- bank_queue_proof.rst: an end arriving at the bank array's three-entry end
  queue always finds a free entry and at most two are held, with the
  release's rule on bank reads proved.
- stream_lists_proof.rst: the stream lists index their per-tag arrays only
  with tags below NUM_TAGS, from the bounds proved on the units that feed
  them.
- worst_paths.rst: the worst path of each mode at the slow corner (setup) and
  the fast corner (hold) in the final sign-off run.
- leaf_gating_before.rst: the hold multiplexers of release 1.1 and of the
  gated RTL, and the idle ratio and SLVT share derived for the leaf gates from
  the release 1.1 layout and activity.
- mutants_1_3.rst: the runs snapshot and secondplace, written for two
  survivors of the release 1.2 draw, and the third survivor, which no port
  shows and the root-gate monitor catches.
- clk_mux_handshake.rst: the multiplexer's enables both high when
  ``rate_sel`` changed back within a switch, the handshake that replaces it,
  its proof and the longer switch time.
- clock_tree_1_5.rst: the tree builder's tree on the placements of release
  1.5's RTL, the trials at the clock tree stage, and the tree kept with the
  balance after routing and a stage check at 45 ps.
- release_1_5.rst: the record run and the release of release 1.5, with the
  figures before and after.
- release_1_6.rst: the regs run's case of requests back to back at a
  stream's quota, the allocator mutant that it catches, and the release of
  release 1.6.
