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

The routed layout of release 1.3 (216.4 x 346.4 um): the sixteen numbered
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

Release 1.3 makes the hand-off views exact and brings the layout back to
detailed routing with no global routing overflow, with the RTL of release 1.2
unchanged. The timing models now agree with the flat layout within 0.8 ps on
every compared figure in all six comparisons, without any allowance: the
layout tool's model writer dropped the full adder's arcs from an output pin,
so synthesis and the layout leave out `FAx1`, and the models are written
with the timer's joint-input timing off (runs/timing_models_1_3.rst). Each
bank's write buffers and write data drivers, and the read data of the west
end pairs, are placed in a region over their own bank, and global routing
ends with no overflow. The tree builder then left 87.0 ps of skew, so the
engine clock is balanced on the routed layout and hold repaired after it
(runs/route_overflow_1_3.rst). The two survivors of the release 1.2 mutant
draw that the ports can show have runs of their own (runs/mutants_1_3.rst),
and runs/power_release_1_2.rst reads the power that release 1.2 left unread.
The RTL is frozen at commit fcf02ea.

**Release 1.3 is commit f7ebe10, and the design is signed off there.**
`make release` from a clean checkout of that commit, with an empty build
folder, built the layout to GDS and ran the sign-off command with the release
bars, which gave **SIGNOFF PASS** (29 checks, goals 2 of 2, record 54 of
54), then every project check (`proof-bank-queue`, `scan-sim`, `reset-sim`,
`switch-sim`, `gate-sim`, `check-clk-mux`, `measure`), all passing, `make
views`, passing every check and all six model comparisons, and
`tb/run_1us_256.sh`, passing. Its `make model` failed because the machine
lacked the Debian package `rumur`. With the package installed, a second
`make release` from a new clean checkout of the same commit passed every
step, the models included, in 62 minutes (runs/release_1_3.rst).
Its netlists, DEF and SPEF are byte for byte those of the record run,
`make signoff` at commit d507909, and its GDS differs only in header dates.
The previous release is 1.2, commit 53344a8. The RTL freeze is commit
fcf02ea.

The pending list [signoff/pending](signoff/pending) is empty.

What is closed: every mode (full, half, shift) at the slow, typical and fast
corners, every target of the table below, both results of the requirements
and the timing models' agreement with the flat layout. Nothing is open. The
cell count is far above the requirements' figure of about 50,000, for the
reason given below the table, and the known weaknesses below stand. New in
this release among them: the skew rests on the clock balance after routing
and has 4.0 ps of margin, the static IR drop on VDD rose to 2.02%, the full
adder is left out of the netlist, and joint-input switching is counted by
neither the models nor the sign-off timing.

`make ci` on a clean clone of commit f7ebe10 passed all eight steps in
11 min 58 s, with no other run on the machine.

Figures come from `make signoff` at commit d507909 (the sign-off command's
checks with `--record`, and the project's checks) unless the row names
another run.

### Release 1.3 against release 1.2

| Figure | Release 1.2 (c4bddba) | Release 1.3 (d507909) |
|---|---|---|
| Synthesized cells (standard cells) | 77,303 | 77,674 |
| Registers | 23,483 | 23,483 |
| Hold multiplexers (`make count-hold-mux`) | 5,685 | 5,648 |
| Synthesized cell area (standard cells) | 12,130 um2 | 12,166 um2 |
| Routed cells, cell area | 92,360, 15,247 um2 | 97,950, 15,637 um2 |
| Die area, utilization | 74,878 um2 (216.32 x 346.14 um), 53.5% | 74,974 um2 (216.43 x 346.41 um), 53.9% |
| Global routing overflow | 1 track on one M6 edge | 0 (tightest area 97%) |
| Workload power, standard cells (`make measure`) | 49.045 mW | 50.525 mW |
| Workload power, sign-off (typical, macros in) | 154.67 mW | 156.75 mW |
| Idle power, ratio | 1.493 mW, 3.0% | 1.533 mW, 3.0% |
| eng_clk insertion, full / half | 303.8 / 302.2 ps | 321.9 / 319.7 ps |
| eng_clk skew, full / half | 72.3 / 71.3 ps | 76.0 / 75.0 ps |
| eng_clk low phase at the register pins, full, SS / FF | 476.3 / 485.0 ps | 471.6 / 484.4 ps |
| Setup, full / half / shift, SS | +89.0 / +334.4 / +64.4 ps | +77.8 / +332.3 / +62.3 ps |
| Setup, full / half / shift, FF | +236.4 / +404.6 / +134.6 ps | +237.2 / +403.5 / +133.5 ps |
| Hold, full / half / shift, SS | +27.0 / +27.0 / +27.0 ps | +28.5 / +28.5 / +28.5 ps |
| Hold, full / half / shift, FF | +8.3 / +8.3 / +8.3 ps | +7.0 / +7.0 / +7.0 ps |
| SLVT share | 4.8% | 3.7% |
| Static IR drop, VDD / VSS | 0.89% / 0.83% | 2.02% / 0.84% |
| Timing models against the flat layout, largest difference | 11.3 ps (3 allowances), `rel_ready` failing | 0.8 ps, no allowance |
| Mutants caught, all / control | 29 of 30 / 18 of 20 | 30 of 30 / 19 of 20 (the same draw) |
| `make ci` | 18 min 3 s | 11 min 58 s |

runs/release_1_3.rst gives the reasons for each figure that moved by more
than 5 ps or a point.

| Target | Required | Measured | Run |
|---|---|---|---|
| Release throughput, workload | >= 99% | 99.8% | sign-off `bench`, `test=workload` |
| Last completion beat to first released beat | <= 13 cycles | 11 cycles | sign-off `bench`, `test=b2b` |
| One stream, 128-byte reads at offset 8 | full rate | 99.8% | sign-off `bench`, `test=unaligned` |
| 64-byte reads (metadata limit) | 50 per 100 cycles | 53.8 per 100 cycles | sign-off `bench`, `test=unaligned` |
| Full rate at 1 us read latency | 256 tags | 100.0% at 256 tags (75.3% at 192, as derived) | `tb/run_1us_256.sh` in the release |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control, of the draw on the release 1.2 RTL | sign-off `mutants` (runs/mutants_1_3.rst) |
| Coverage of lines and branches | 90% | 100% (773 lines, 332 branches) | sign-off `coverage` |
| Setup, full, SS / TT / FF | >= 0 | +77.8 / +193.9 / +237.2 ps | sign-off `slack` |
| Setup, half, SS / TT / FF | >= 0 | +332.3 / +375.9 / +403.5 ps | sign-off `slack` |
| Setup, shift, SS / TT / FF | >= 0 | +62.3 / +105.9 / +133.5 ps | sign-off `slack` |
| Hold, full, SS / TT / FF | >= 0 | +28.5 / +17.6 / +7.0 ps | sign-off `slack` |
| Hold, half, SS / TT / FF | >= 0 | +28.5 / +17.6 / +7.0 ps | sign-off `slack` |
| Hold, shift, SS / TT / FF | >= 0 | +28.5 / +17.6 / +7.0 ps | sign-off `slack` |
| Output setup / hold, worst of all modes | >= 0 | +176.8 / +39.6 ps | sign-off `slack` |
| Pulse width, worst of all modes | >= 0 | +420.1 ps (full, SS) | sign-off `slack` |
| Netlist equal to synthesis and to the RTL | proved | 6 of 6 (scan held off) | sign-off `equiv`, `rtl` |
| Clock-domain crossings | every one listed | 0 unlisted in each mode; 6 listed entries cover 413 crossings | sign-off `crossings` |
| Timing exceptions | each with a reason | 21, each with a reason and a path; 1,686 endpoints excepted | sign-off `exceptions` |
| Timing models against the flat layout | within 2 ps | within 0.8 ps on every compared figure, six sessions | `make views` (doc/integration.rst) |
| Static IR drop, VDD / VSS | <= 2.5% | 2.02% / 0.84% (14.1 / 5.88 mV) | sign-off `ir` |
| DRC | no marker beyond a stock block's classes | 0 judged markers (258 rules, 154 of 770 windows) | sign-off `drc` |
| Router violations | 0 | 0 (0 opens, 0 shorts of 100,766 nets, none above M7) | sign-off `routing` |
| Global routing overflow | 0 | 0 (tightest area 97% of what detailed routing can fill) | `make gds`, global route log (runs/route_overflow_1_3.rst) |
| Clock pin slew at typical | <= 60 ps | 41.7 ps | sign-off `clocks` |
| eng_clk insertion delay, full / half | <= 350 ps | 321.9 / 319.7 ps | `make measure` |
| eng_clk skew, full / half | <= 80 ps | 76.0 / 75.0 ps, with the clock balance after routing | `make measure` (runs/route_overflow_1_3.rst) |
| Idle standard-cell power | <= 15% of full load | 3.0% (1.533 of 50.525 mW) | `make measure` (doc/results.rst) |
| SLVT share | <= 35% of cells | 3.7% of 97,950 cells | `make measure` |
| Utilization, 1.6:1 outline | 53% | 53.9% of a 216.43 x 346.41 um die (1.601:1) | `make measure` |
| Die area (outline goal) | <= 78,200 um2 | 74,974 um2 | sign-off `goals` |
| Scan | eight chains within 5% | 8 chains of 2,934 to 2,935 flops, 4 lockup latches; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Reset, four states | no control output unknown | none unknown in 400 eng_clk and 175 fab_clk cycles | `make reset-sim` |
| Rate switches with reads outstanding | 50, nothing lost | 52 switches (50 outstanding): 4,338 requests, 8,066 of 8,066 release beats, error counters 0 | `make switch-sim` on the final netlist |
| eng_clk pulse across switches | >= 0.5 ns | 0.501 ns high and low (zero-delay cells) | `make switch-sim` |
| Multiplexer enables change only while their own link clock is low | slack >= 0 | setup +363.8 / +417.0 ps, hold +71.2 / +33.2 ps (lnk5, SS / FF); lnk4 +831.0 / +885.9 and +72.4 / +33.6 ps | `make check-clk-mux` on the final layout (runs/clk_mux_timing.rst) |
| Macro enabled cycles, writes and reads | as the specification's count per macro | equal to the reference model's counts, or within its stated bounds, for all 18 macros in every run | sign-off `bench` (runs/bench_power_checks.rst) |
| Root gates closed when idle | within 6 edges of the last port event | 383 idle periods on the final netlist, longest close 6 edges (sb, lst, meta) | `make gate-sim`, `make gate-sim-rtl` in CI (runs/root_gates.rst) |
| Timeout after idle periods of 150, 173 and 209 cycles | equal | 199 cycles after hand-out in all three | sign-off `bench`, `test=idle` |
| Cells | about 50,000 | 77,674 synthesized at NUM_TAGS 192, 97,950 routed | sign-off `size`, `make measure` |
| Tag allocator never offers a tag >= NUM_TAGS | proved | proved at 192 and 256 tags | `make proof-tag-alloc` (runs/tag_alloc_proof.rst) |
| Stream lists index their per-tag arrays below NUM_TAGS | proved | proved at 192 and 256 tags, with two assumptions left unproved | `make proof-stream-lists` (runs/stream_lists_proof.rst) |
| Bank array end queue of three entries: an arriving end finds a free entry, at most two ends held | proved | proved, with the release's rule on bank reads proved | `make proof-bank-queue` (runs/bank_queue_proof.rst) |
| Protocol models | no error | both pass (95,164 and 7,101,102 states) | `make model` in the release |

The worst path of each mode is in runs/worst_paths.rst. The timer's eng_clk
phases after the tree, which the zero-delay simulation cannot show, are in
doc/results.rst: in half every phase is at least 966 ps, and in full the low
phase at the register clock pins is 471.6 ps at the slow corner, because the
falling edge reaches them 28.4 ps later than the rising one; the library's
pulse-width check, which the sign-off run judges, has 420.1 ps of slack.

The cell count is far above the plan's estimate of 50,000 at every accepted
tag count (96,059 at 256), so NUM_TAGS is set to 192, the accepted value
nearest it. Most registers sit where the tag count does not reach: the bank
write buffers and read data, the release skid buffer and the ingress pipeline.
The locked limits give a planned size of 100,000 cells, which is not the
requirements' figure of about 50,000.

## Results

The rate-switch run on the routed netlist switches 52 times between full and
half, 50 times with reads outstanding, and loses or duplicates nothing: 4,338
requests accepted and 4,338 reads released, 6,901 completions in 8,914 beats,
8,066 of 8,066 release beats, error counters 0, and the shortest eng_clk
pulse at the multiplexer is 0.501 ns. The idle standard-cell power, with the
link up and nothing outstanding, is 3.0% of the workload's in full (1.533 of
50.525 mW, the clock tree included), against 15%. doc/results.rst gives the
definitions, activity windows, the power of each clock branch and what each
figure leaves out.

## Known weaknesses

- The eng_clk skew has 4.0 ps of margin in full (76.0 ps) and rests on a
  balance step after detailed routing. The tree builder left 87.0 ps on the
  layout of release 1.3, and 87 buffers ahead of the earliest leaves bring it
  to 76.0 ps (runs/route_overflow_1_3.rst). The late arrivals spread over
  31.9 ps, and the rest is the 5% derate on the path that every sink shares,
  since the measurement takes no credit for the common path. A delayed leaf
  takes the edge later at its registers, so a hold repair up to the flow's
  margin of 10 ps follows the balance and adds 316 hold buffers. Hold at the
  fast corner has 7.0 ps in the sign-off run (8.3 ps in release 1.2).
- Global routing ends with no overflow, but its tightest area, in the
  release's selection logic, is at 97% of what detailed routing can fill, and
  the placement that reaches it pads the ingress's bank write registers and
  aims at 85% of the tracks. A change of the placement can bring back an edge
  or two of overflow (runs/route_overflow_1_3.rst).
- In full, read strictly against half a lnk5_clk period, the timer's low phase
  at the register clock pins (471.6 ps slow, 484.4 ps fast) is 28.4 ps short
  of 0.5 ns, from the rise and fall delays of the trunk, multiplexers and tree.
  The requirement's bound is judged on the switch simulation, whose cells have
  no delay, so no run shows a switch with real cell delays.
- One mutant of the draw on the release 1.2 RTL survives the bench: the
  release's wake inverted in the stream lists' root-gate wake keeps that gate
  open in idle, which no port shows; `make gate-sim-rtl` on that mutant fails
  every run (tests/cases/cre_wake_lst_release_inverted.sed). The two other
  survivors of release 1.2 are caught by the new runs `snapshot` and
  `secondplace` (runs/mutants_1_3.rst).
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
  halves carry a clock each (runs/clk_mux_timing.rst). The synchronizers of
  the switch are covered by the zero-delay switch simulation only.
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
- The static IR drop on VDD rose to 2.02% against the limit of 2.5% (0.89% in
  release 1.2). Its worst point lies next to bank 7 at the east end of the
  south row, beside the region of that bank's write side, and the drop was
  not traced further (runs/release_1_3.rst).
- The tag port takes a request whose stream changed while `req_valid` stayed
  1 on the quota of the stream seen before; the interface forbids such a change.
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
| `formal/` | the formal proofs of the tag bounds and of the end queue's depth |
| `constraints/` | SDC for the modes full, half and shift, the layout's own set and the clock multiplexer's switch set |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock, check and measurement scripts |
| `tools/` | the make includes, the synthesis script and notes that name the tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, results, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project writes (`tests/cases/`) |
