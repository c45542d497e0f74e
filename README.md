# cre: read completion reassembly engine

cre is the read completion reassembly engine of one PCIe Gen5 x16 host port.
It hands out one of 192 tags to the DMA requester, takes the completions of
the transaction layer as 512-bit beats, realigns their payload into sixteen
256x128 data banks, and releases each read to the DMA hub in the order in
which its stream issued it, at one beat in and one beat out per cycle. It is
one flat level in ASAP7 at 1.0 GHz, with three clocks (link, fabric, scan)
into one layout and the modes full, half and shift. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the two results of the
requirements in [doc/results.rst](doc/results.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

![routed layout](doc/images/cre_routed.png)

The routed layout of release 1.5 (216.5 x 346.7 um): the sixteen numbered
data banks in mirrored pairs along the north and south edges, each with its
write buffers and write data drivers in a band of the core next to it, and
the two metadata copies at the ends of the centre band, with the standard
cells coloured by unit
(registers by their instance name, other logic by the unit of the cells on its
nets, so those colours are an estimate). The cyan line is the eng_clk trunk
from the west clock pins to the labelled clock root at the core centre, and
the ticks outside the die are the pins, coloured by interface: completions and
link clocks west, tag port north, release east, AHB-Lite and scan south
(`make doc/images/cre_routed.png`, doc/images/README.rst).

## Status

Release 1.6 adds a case to the testbench's regs run and changes nothing else,
so the RTL, the scripts and the layout are those of release 1.5. With every
stream enabled, the case offers two requests back to back behind the take
that fills a stream's quota. A second request of that stream must not be
taken, and another stream's must be taken one cycle after it is first
offered. The case catches a mutant of the tag allocator's room term that no
other run reaches (tests/cases/tag_alloc_room_two_plus0.sed,
runs/release_1_6.rst).

Release 1.5 mended seven defects of release 1.4's RTL at the ports and clock
crossings, each with a test that fails on the RTL of release 1.4 and passes
now, and laid the design out again:

- the first request after the engine has gone idle, or after an engine reset
  and its configuration, is taken in the cycle after it is offered, because
  the stream and tag limit terms of `req_ready` run on the always-on branch
  (idle and resets runs);
- a first completion cut by a new `cpl_sop` and sent again whole fills its
  read, because the ingress marks a tag started only at a completion's closing
  beat (errors run);
- one stream of 128-byte reads at offset 8 runs at full rate at every read
  latency up to the bound, because the tag allocator hands out the lowest free
  tag of the next t[3:0] class in rotation (unaligned run);
- 64-byte reads hold 50 per 100 cycles on one and on sixteen streams up to
  300 cycles of latency, because a read of 64 bytes or less is followed by no
  request in the next cycle (unaligned run);
- a reserved Completion Status is taken as Unsupported Request (errors run);
- no configuration round starts during a fabric reset or in the nine `fab_clk`
  cycles after it (`make regs-sim`);
- the clock multiplexer is a four-phase handshake, so a change of `rate_sel`
  back within a switch can no longer enable both link clocks (`make mux-sim`,
  `make proof-clk-mux`); T_sw is 17 ns.

The changed plan was reviewed (doc/design_review.rst, rows R27 to R32), and
two of its rows changed the RTL again before the layout. On every placement of
the new RTL the tree builder's own eng_clk tree spreads 38 to 55 ps in its late
arrivals, against 27.7 ps on release 1.4's, so the 80 ps skew limit now rests
on the clock balance after routing, as in release 1.3, and the clock tree
stage fails above 45 ps instead of 30 ps (runs/clock_tree_1_5.rst).

**Release 1.6 is commit 2d9da46, and the design is signed off there.**
`make release` from a clean checkout of that commit, with an empty build
folder, built the layout to GDS and ran the sign-off command with the release
bars, which gave **SIGNOFF PASS** (29 checks, goals 2 of 2, record 63 of 63,
mutants 30 of 30 and 19 of 20), then every project check (`proof-bank-queue`,
`scan-sim`, `reset-sim`, `switch-sim`, `gate-sim`, `check-clk-mux`,
`measure`), all passing, `make views`, passing every check and all six model
comparisons, `tb/run_1us_256.sh` and `make model`, passing (release: 4 passed,
0 failed; runs/release_1_6.rst). The previous release is 1.5, commit 55b81a8,
signed off by the same steps (runs/release_1_5.rst). The figures of both are
those of the record run, `make signoff` at commit 984adef (SIGNOFF PASS with
`--record`, 28 checks, and every project check), as the record check compared
them.

The pending list [signoff/pending](signoff/pending) is empty.

What is closed: every mode (full, half, shift) at the slow, typical and fast
corners, every target of the table below, both results of the requirements
and the timing models' agreement with the flat layout. Nothing is open. The
cell count is far above the requirements' figure of about 50,000, for the
reason given below the table, and the known weaknesses below stand. New in
release 1.5 among them: the skew rests on the balance after routing, the
clock multiplexer needs `rate_sel` steady at power-up, and setup in full at
the slow corner has fallen to +24.8 ps.

`make ci` on a clean clone of commit 2d9da46 passed all 11 steps in
17 min 28 s, beside the release run on the same machine.

Figures come from `make signoff` at commit 984adef (the sign-off command's
checks with `--record`, and the project's checks) unless the row names
another run.

### Release 1.5 against release 1.4

| Figure | Release 1.4 (5e7231c) | Release 1.5 (984adef) |
|---|---|---|
| Synthesized cells, registers | 77,674, 23,483 | 77,952, 23,502 |
| Routed cells, cell area | 99,045, 15,709 um2 | 97,834, 15,651 um2 |
| Die area, utilization | 74,974 um2 (216.43 x 346.41 um), 54.0% | 75,070 um2 (216.54 x 346.68 um), 53.9% |
| Global routing overflow | 0 (tightest area 100%) | 0 (tightest area 98%) |
| Spread of late arrivals at the clock tree stage | 27.7 ps | 37.8 ps |
| eng_clk skew before the balance after routing, full (the balance's reading) | 75.1 ps | 85.5 ps |
| Buffers of the balance after routing, hold buffers after it | 0, 0 | 37, 229 |
| eng_clk skew, full / half | 76.3 / 75.4 ps | 77.5 / 75.8 ps |
| eng_clk insertion, full / half | 329.5 / 327.6 ps | 323.4 / 318.7 ps |
| eng_clk low phase at the register pins, full, SS / FF | 470.5 / 486.3 ps | 471.3 / 484.4 ps |
| Setup, full / half / shift, SS | +62.8 / +332.6 / +62.6 ps | +24.8 / +304.5 / +34.5 ps |
| Setup, full / half / shift, FF | +226.4 / +403.8 / +133.8 ps | +222.0 / +387.8 / +117.8 ps |
| Hold, full / half / shift, SS | +31.1 / +31.1 / +31.1 ps | +28.6 / +28.6 / +23.1 ps |
| Hold, full / half / shift, FF | +9.8 / +9.8 / +9.4 ps | +7.1 / +7.1 / +7.1 ps |
| Output setup / hold, worst of all modes | +186.9 / +40.8 ps | +190.3 / +43.7 ps |
| Workload power, standard cells (`make measure`) | 51.275 mW | 49.975 mW |
| Workload power, sign-off (typical, macros in) | 157.42 mW | 156.32 mW |
| Idle power, ratio | 1.766 mW, 3.4% | 1.406 mW, 2.8% |
| SLVT share | 4.6% | 2.6% |
| Static IR drop, VDD / VSS | 0.90% / 0.83% | 0.89% / 0.82% |
| Timing models against the flat layout, largest difference | 1.2 ps | 1.0 ps |
| Mutants caught, all / control | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 (the release runs at 55b81a8 and 2d9da46, the draw on the release 1.5 RTL) |
| T_sw of the clock multiplexer | 12 ns | 17 ns |

runs/release_1_5.rst gives the reasons for each figure that moved by more
than 5 ps or a point.

| Target | Required | Measured | Run |
|---|---|---|---|
| Release throughput, workload | >= 99% | 99.8% | sign-off `bench`, `test=workload` |
| Last completion beat to first released beat | <= 13 cycles | 11 cycles | sign-off `bench`, `test=b2b` |
| One stream, 128-byte reads at offset 8, read latency 20 / 150 / 300 cycles | >= 99% | 100.0 / 100.0 / 100.0% | sign-off `bench`, `test=unaligned` |
| 64-byte reads at 64-byte offsets (metadata limit), one and sixteen streams, read latency 20 / 150 / 300 cycles | 50 per 100 cycles | 50.0 / 50.0 / 50.0 on one stream and on sixteen | sign-off `bench`, `test=unaligned` |
| Full rate at 1 us read latency | 256 tags | 100.0% at 256 tags (75.3% at 192, as derived) | `tb/run_1us_256.sh` in the release |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control, of the draw on the release 1.5 RTL; the survivor fails a project simulation | sign-off `mutants` in the release run at 2d9da46 (Known weaknesses) |
| Coverage of lines and branches | 90% | 100% (793 lines, 341 branches) | sign-off `coverage` |
| Setup, full, SS / TT / FF | >= 0 | +24.8 / +165.2 / +222.0 ps | sign-off `slack` |
| Setup, half, SS / TT / FF | >= 0 | +304.5 / +355.2 / +387.8 ps | sign-off `slack` |
| Setup, shift, SS / TT / FF | >= 0 | +34.5 / +85.2 / +117.8 ps | sign-off `slack` |
| Hold, full, SS / TT / FF | >= 0 | +28.6 / +17.5 / +7.1 ps | sign-off `slack` |
| Hold, half, SS / TT / FF | >= 0 | +28.6 / +17.5 / +7.1 ps | sign-off `slack` |
| Hold, shift, SS / TT / FF | >= 0 | +23.1 / +16.0 / +7.1 ps | sign-off `slack` |
| Output setup / hold, worst of all modes | >= 0 | +190.3 / +43.7 ps | sign-off `slack` |
| Pulse width, worst of all modes | >= 0 | +419.7 ps (full, SS) | sign-off `slack` |
| Netlist equal to synthesis and to the RTL | proved | 6 of 6 (scan held off) | sign-off `equiv`, `rtl` |
| Clock-domain crossings | every one listed | 0 unlisted in each mode; 6 listed entries cover 412 crossings | sign-off `crossings` |
| Timing exceptions | each with a reason | 21, each with a reason and a path; 1,680 endpoints excepted | sign-off `exceptions` |
| Timing models against the flat layout | within 2 ps | within 1.0 ps on every compared figure, six sessions | `make views` (doc/integration.rst) |
| Static IR drop, VDD / VSS | <= 2.5% | 0.89% / 0.82% (6.22 / 5.75 mV) | sign-off `ir` |
| DRC | no marker beyond a stock block's classes | 0 judged markers (258 rules, 154 of 770 windows) | sign-off `drc` |
| Router violations | 0 | 0 (0 opens, 0 shorts of 100,650 nets, none above M7) | sign-off `routing` |
| Global routing overflow | 0 | 0 (tightest area 98% of what detailed routing can fill) | `make gds`, global route log |
| Clock pin slew at typical | <= 60 ps | 43.5 ps | sign-off `clocks` |
| eng_clk insertion delay, full / half | <= 350 ps | 323.4 / 318.7 ps | `make measure` |
| eng_clk skew, full / half | <= 80 ps | 77.5 / 75.8 ps, after the balance after routing (37 buffers; 85.5 ps before it in its own reading) | `make measure` (runs/clock_tree_1_5.rst) |
| Idle standard-cell power | <= 15% of full load | 2.8% (1.406 of 49.975 mW) | `make measure` (doc/results.rst) |
| SLVT share | <= 35% of cells | 2.6% of 97,834 cells | `make measure` |
| Utilization, 1.6:1 outline | 53% | 53.9% of a 216.54 x 346.68 um die (1.601:1) | `make measure` |
| Die area (outline goal) | <= 78,200 um2 | 75,070 um2 | sign-off `goals` |
| Scan | eight chains within 5% | 8 chains of 2,936 to 2,937 flops, 4 lockup latches; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Reset, four states | no control output unknown | none unknown in 400 eng_clk and 177 fab_clk cycles | `make reset-sim` |
| Rate switches with reads outstanding | 50, nothing lost | 52 switches (50 outstanding): 4,817 requests, 8,998 of 8,998 release beats, error counters 0 | `make switch-sim` on the final netlist |
| eng_clk pulse across switches | >= 0.5 ns | 0.501 ns high and low (zero-delay cells); 0.500 ns with `rate_sel` changed back within a switch at every phase | `make switch-sim`, `make mux-sim` |
| Multiplexer enables change only while their own link clock is low | slack >= 0 | setup +370.4 / +419.9 ps, hold +65.7 / +30.6 ps (lnk5, SS / FF); lnk4 +834.1 / +887.9 and +70.4 / +32.5 ps | `make check-clk-mux` on the final layout (runs/clk_mux_timing.rst) |
| Clock multiplexer with `rate_sel` changed back within a switch | never both enables, no phase under 0.5 ns | 2,856 scenarios: never both enables, shortest phase 0.500 ns, longest switch 14.85 ns (T_sw 17 ns); exclusion proved for every order of edges | `make mux-sim`, `make proof-clk-mux` in CI |
| Configuration round under fabric resets | held data steady while the engine can take them | 8,704 cases in full and half, resets of 3 to 10 edges from each cycle of a round, eng_clk running or stopped 17 ns | `make regs-sim` in CI |
| Macro enabled cycles, writes and reads | as the specification's count per macro | equal to the reference model's counts, or within its stated bounds, for all 18 macros in every run | sign-off `bench` (runs/bench_power_checks.rst) |
| Root gates closed when idle | within 6 edges of the last port event | 401 idle periods on the final netlist, longest close 4 edges (lst, bank, rel) | `make gate-sim`, `make gate-sim-rtl` in CI (runs/root_gates.rst) |
| Timeout after idle periods of 150, 173 and 209 cycles | equal | 200 cycles after hand-out in all three | sign-off `bench`, `test=idle` |
| Cells | about 50,000 | 77,952 synthesized at NUM_TAGS 192, 97,834 routed | sign-off `size`, `make measure` |
| Tag allocator never offers a tag >= NUM_TAGS | proved | proved at 192 and 256 tags | `make proof-tag-alloc` (runs/tag_alloc_proof.rst) |
| Stream lists index their per-tag arrays below NUM_TAGS | proved | proved at 192 and 256 tags, with two assumptions left unproved | `make proof-stream-lists` (runs/stream_lists_proof.rst) |
| Bank array end queue of three entries: an arriving end finds a free entry, at most two ends held | proved | proved, with the release's rule on bank reads proved | `make proof-bank-queue` (runs/bank_queue_proof.rst) |
| Protocol models | no error | both pass (95,164 and 7,101,102 states) | `make model` in the release |

The worst path of each mode is in runs/worst_paths.rst. The timer's eng_clk
phases after the tree, which the zero-delay simulation cannot show, are in
doc/results.rst: in half every phase is at least 966 ps, and in full the low
phase at the register clock pins is 470.5 ps at the slow corner, because the
falling edge reaches them 29.5 ps later than the rising one; the library's
pulse-width check, which the sign-off run judges, has 419.0 ps of slack.

The cell count is far above the plan's estimate of 50,000 at every accepted
tag count (96,059 at 256), so NUM_TAGS is set to 192, the accepted value
nearest it. Most registers sit where the tag count does not reach: the bank
write buffers and read data, the release skid buffer and the ingress pipeline.
The locked limits give a planned size of 100,000 cells, which is not the
requirements' figure of about 50,000.

## Results

The rate-switch run on the routed netlist switches 52 times between full and
half, 50 times with reads outstanding, and loses or duplicates nothing: 4,817
requests accepted and 4,817 reads released, 7,682 completions in 9,953 beats,
8,998 of 8,998 release beats, error counters 0, and the shortest eng_clk
pulse at the multiplexer is 0.501 ns. The multiplexer alone, with `rate_sel`
changed back within a switch at every phase, never enables both clocks and
gives no phase under 0.500 ns (`make mux-sim`). The idle standard-cell power,
with the link up and nothing outstanding, is 2.8% of the workload's in full
(1.406 of 49.975 mW, the clock tree included), against 15%. doc/results.rst
gives the definitions, activity windows, the power of each clock branch and
what each figure leaves out.

## Known weaknesses

- The eng_clk skew meets the 80 ps limit only through the clock balance after
  routing, as in release 1.3: on the placement of this release the tree
  builder's own tree spreads 37.8 ps in its late arrivals at the clock tree
  stage and reads 85.5 ps of skew after routing, and the balance delays 37
  early leaves by a buffer each, to 77.5 ps in full and 75.8 ps in half, 2.5 ps
  inside the limit; the hold repair after it adds 229 buffers, and setup in
  full at the slow corner fell to +24.8 ps on a path from a bank's write
  buffer valid to the release plan. The tree builder's result moves with the
  placement (27.7 ps of spread on release 1.4's, 38 to 55 ps on every
  placement of this release's RTL), balancing at the stage was tried again
  and kept no better, and the stage check now fails above 45 ps instead of
  30 ps (runs/clock_tree_1_5.rst). The 72 ps aim is missed.
- Global routing ends with no overflow, and its tightest area is at 98% of
  what detailed routing can fill, with M3 at a fifth of its tracks in hand
  instead of a quarter (runs/ir_drop_1_4.rst); a change of the placement can
  bring back an edge or two of overflow.
- In full, read strictly against half a lnk5_clk period, the timer's low phase
  at the register clock pins (471.3 ps slow, 484.4 ps fast) is 28.7 ps short
  of 0.5 ns, from the rise and fall delays of the trunk, multiplexers and tree.
  The requirement's bound is judged on the switch simulation, whose cells have
  no delay, so no run shows a switch with real cell delays.
- One mutant of the draw on the release 1.5 RTL survives the bench: the
  release's wake inverted in the stream lists' root-gate wake keeps that gate
  open in idle, which no port shows; `make gate-sim-rtl` on that mutant fails
  every run (tests/cases/cre_wake_lst_release_inverted.sed). The sign-off
  command has drawn two sets of mutants from this RTL. The other set also left
  bit 1 of the fabric-reset hold-off count stuck at 0 in the launch term,
  which shortens the hold-off and which the bench cannot reach; `make
  regs-sim` on that mutant fails 30 of 8,704 cases
  (tests/cases/regs_after_reset_bit1_stuck.sed). The second set's survivor, a
  bit of the ingress's beat count inverted so that a completion whose
  `cpl_eop` never comes is not closed by Length, is caught by the errors run
  since commit 5dff59f.
- In a pause before a rate switch with reads outstanding no root gate closes,
  because the scoreboard's live tags and the stream lists' heads hold their
  wakes. Only an idle engine has its gates closed.
- The equivalence job takes an unknown value of the RTL as any value, because
  the stream lists' per-tag arrays of 192 entries are read with 8-bit tags.
  `make proof-tag-alloc` and `make proof-stream-lists` prove in CI that every
  array access that takes effect uses a tag below NUM_TAGS, but the second
  proof assumes that a refill follows only a link written since reset, which
  holds while the allocator never hands out a tag that is still in a list,
  and it holds `scan_en` at 0, since a head loaded under the test enable takes
  an unbounded tag. The first assumption is not proved: an induction over the
  allocator, the lists and the release together stayed undecided
  (runs/stream_lists_proof.rst), so the equivalence job's treatment of unknown
  values rests on the proofs and that assumption.
- The bank array proof and the release's rule on bank reads are proved on
  each unit alone, and the stream lists proof on the lists, the scoreboard and
  the bank array one at a time, each with the others' proved outputs assumed.
  The proofs have one clock, so each group behind leaf gates is modelled as a
  register that loads with its enable or `scan_en` (formal/cre_gated_reg.v);
  that the gate cell acts so is taken from its Liberty function and not proved
  by the project.
- The enables of the clock multiplexer are timed by data checks at the AO22,
  because the timer infers no clock gating check on an AND-OR whose two
  halves carry a clock each (runs/clk_mux_timing.rst). The handshake's
  synchronizers are covered by the zero-delay simulations and the proof only.
- The clock multiplexer's handshake has no reset, so `rate_sel` must stay
  steady at power-up while `eng_rst_n` is low for 49 ns; a first form of the
  proof with `rate_sel` free from an arbitrary start failed, and the proof
  and the specification rest on that rule. The four-state simulations give
  the multiplexer's seven handshake flops a random start
  (tb/gate/cre_clk_mux_start.sv), so they no longer show it settling from an
  unknown state; `make mux-sim` shows it settling from 4,096 starts. The
  bench's rate-switch run never changes `rate_sel` back within a switch; only
  `make mux-sim` and `make proof-clk-mux` cover that case.
- `make regs-sim` runs the configuration handshake on zero-delay RTL, so it
  cannot show the 190 held bits arriving at different times; it checks that
  the held data stay steady while the engine can take them. The ninth cycle
  of the hold-off after a fabric reset rests on the derivation in the
  specification, since the simulation passes with eight.
- The 64-byte rate checks count half of the reads taken and the reads
  completed in the window, so a loss on the release side would not lower
  that figure; the reference model still checks every released beat.
- The root gates are watched by the project's own monitor beside the bench,
  since the sign-off bench sees only the ports. The sign-off bench sees the
  bank and metadata gates through the macros' clock pins and the scoreboard's
  through the timeout after idle, and not the ingress, stream list and
  release gates.
- The timing models leave the 5% derate off their delay arcs, so the chip must
  derate the cre instance's cell delays (doc/integration.rst).
- The timing models, the flat timing that they are compared with and the
  sign-off command leave out joint-input switching, in which the other inputs
  of a multi-input cell change with the one on the path. The layout tool's
  timer, which counts it, puts some paths up to 11.3 ps later and 9.5 ps
  earlier at the slow corner (runs/timing_models_1_3.rst).
- Synthesis and the layout leave out the full adder `FAx1`, because the
  layout tool's model writer drops its arcs from an output pin, which made
  the models of release 1.2 kind on `rel_ready`. The netlist maps the adders
  to other cells instead (371 more synthesized cells).
- The RTL's leaf gate wrapper holds `ICGx2_ASAP7_75t_SL`, and the layout
  swaps every leaf gate to `ICGx4_ASAP7_75t_SL` before the clock tree, since
  the smaller cell misses the clock slew limit at a full slice. The tree
  builder then puts one buffer behind each leaf gate, so a gated slice has a
  gate and a buffer where an ungated one has a leaf buffer.
- The power grid adds M7 straps between the M5/M6 and M8/M9 layers of the
  plan, because M6 and M8 run the same way in ASAP7. The IR drop is computed
  with ideal supplies at the 19 `VDD` and 20 `VSS` pin shapes on M9.
- The tag port takes a request whose stream changed while `req_valid` stayed
  1 on the quota of the stream seen before; the interface forbids such a change.
- A read of 64 bytes or less is followed by no request in the next cycle, so
  bursts of short reads no longer pass at one per cycle; this holds them at
  50 per 100 cycles at every latency that the tags cover.
- A stream whose list holds only error reads releases one per two cycles.
- The ASAP7 kit has no antenna rules and no LVS deck; the sign-off command
  traces the GDS's metal to the cells' pins instead, and the SRAMs are black
  boxes with abstract, typical-only timing, so every path through them is an
  estimate. The DRC deck ran on 154 of the die's 770 windows.
- The platform has one RC corner, so the slow and fast SPEF views are the same
  extraction under two names.
- No metal fill is added: the platform has no fill rules for it.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, KLayout, Verilator, Yosys and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions. `rumur` (Debian package) runs the protocol models.

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Target | What it does |
|---|---|
| `make test` | `signoff run signoff/cre.toml --only lock,design,bench,mutants,coverage` |
| `make proof-tag-alloc` | proves on the tag allocator that no tag at or above NUM_TAGS is offered or passed on (SBY, k-induction, about 6 s) |
| `make proof-stream-lists` | proves that the stream lists index their per-tag arrays only below NUM_TAGS, with the scoreboard's and bank array's end tags (SBY, about 11 s) |
| `make proof-clk-mux` | proves that the clock multiplexer never enables both link clocks, for any order of edges and changes of `rate_sel` (SBY, about 6 s) |
| `make mux-sim` | the clock multiplexer alone with the kit's cell models: `rate_sel` changed and reversed 1 to 6 ns later at many link clock phases, and 4,096 random starts |
| `make regs-sim` | the configuration handshake of `cre_regs` under fabric resets, on the RTL (about 20 s) |
| `make gate-sim-rtl` | every run of the bench on the RTL with the root-gate monitor (about 20 s) |
| `make place` | synthesis, floorplan, scan flop swap, macros, pins, grid, global placement and scan stitching, with placed timing per mode; fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF |

`make signoff` builds the layout to GDS (`make gds`: clock tree, routing,
the clock balance and hold repair on the routed layout, final report,
netlist, parasitics, GDS) and then runs, counting each step:
the whole sign-off run with `--record`, `proof-bank-queue` (the end queue
proof, about 75 s), `scan-sim`, `reset-sim`, `switch-sim`, `gate-sim` (the
root-gate monitor on the final netlist), `check-clk-mux` (the multiplexer's
enables at the slow and fast corners) and `measure`. `make release` runs `make signoff` with the release bars
(which compare the figures with runs/signoff.csv and so record nothing), then
`make views`, `tb/run_1us_256.sh` and `make model`, and counts each step.
`make model` runs the two Murphi models (outside CI, about two minutes).
`tb/run_1us_256.sh` runs the 1 us workload on a 256-tag build. `build/` is
a link to a cache folder and is never committed; every stage is redone when
the content of its inputs changes. `make views` writes the hand-off views
under `build/cre/views/`: the GDS, the netlist, the scan chain file, the SPEF
under the slow and the fast corner's names, the abstract LEF, a flat SDC for
each of the three modes, and slow and fast Liberty timing models for each
mode, each model written with one corner loaded; it reads every view back and
compares the models' port timing with the flat layout
([doc/integration.rst](doc/integration.rst)).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `cre` |
| `tb/` | the self-checking testbench, the netlist benches (`tb/gate/`) and the project's SRAM models |
| `model/` | the reference model and the Murphi models |
| `formal/` | the formal proofs of the tag bounds, the end queue's depth and the clock multiplexer's exclusion |
| `constraints/` | SDC for the modes full, half and shift, the layout's own set and the clock multiplexer's switch set |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock, check and measurement scripts |
| `tools/` | the make includes, the synthesis script and notes that name the tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, results, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project writes (`tests/cases/`) |
