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

The routed layout (220.6 x 353.2 um): the sixteen numbered data banks in
mirrored pairs along the north and south edges and the two metadata copies at
the ends of the centre band, with the standard cells coloured by unit
(registers by their instance name, other logic by the unit of the cells on its
nets, so those colours are an estimate). The cyan line is the eng_clk trunk
from the west clock pins to the labelled clock root at the core centre, and
the ticks outside the die are the pins, coloured by interface: completions and
link clocks west, tag port north, release east, AHB-Lite and scan south
(`make doc/images/cre_routed.png`, doc/images/README.rst).

## Status

**Release 1.1 is commit c1163bb, and the design is signed off there.**
`make release` from a clean checkout of that commit, with an empty build
folder, built the layout to GDS and ran the sign-off command with the release
bars, which gave **SIGNOFF PASS** (29 checks, goals 2 of 2, record 52 of
52), then every project check (`proof-bank-queue`, `scan-sim`, `reset-sim`,
`switch-sim`, `gate-sim`, `check-clk-mux`, `measure`), `make views`,
`tb/run_1us_256.sh` and `make model`, all passing (runs/release_1_1.rst).
Release 1.1 changes no RTL and no input of the layout flow. Its synthesized
netlist, final DEF and final netlist are byte for byte those of release 1.0
(commit 6f24320), and its GDS differs only in the dates that the GDS headers
carry. What it adds is in the bench, the proofs and the project's checks: the
bench now checks each macro's enabled cycles, the macro clock stop and the
timeout after idle periods, which catch three mutants that survived release
1.0, a monitor beside the bench's runs checks that the root gates close, the
clock multiplexer's enables are timed with the layout's delays, and two
proofs cover the bank array's end queue and the stream lists' tag bound.

The pending list [signoff/pending](signoff/pending) is empty. The RTL is
frozen at commit bf5f5dc; the layout changed after the freeze in its clock
tree, placement aim, M6 straps and port inverters only (runs/clock_lockup.rst,
runs/route_overflow.rst).

What is closed: every mode (full, half, shift) at the slow, typical and fast
corners, every target of the table below, both results of the requirements,
and the hand-off views. Nothing stands in the pending list. The cell count is
far above the requirements' figure of about 50,000, for the reason given
below the table, and the known weaknesses below stand. One of them is new in
this release: the stream lists' proof rests on one assumption that is not
proved.

`make ci` on a clean clone of commit c1163bb passed all eight steps in 16 min
56 s, with the release's sign-off run beside it.

Figures come from `make release` at commit c1163bb (the sign-off command's
checks, the project's checks, the 1 us run and the models) unless the row
names another run. Its sign-off figures equal those that the run with
`--record` at commit 9ed5851 wrote into runs/signoff.csv on the same layout
(the record check passed 52 of 52).

| Target | Required | Measured | Run |
|---|---|---|---|
| Release throughput, workload | >= 99% | 99.8% | sign-off `bench`, `test=workload` |
| Last completion beat to first released beat | <= 13 cycles | 11 cycles | sign-off `bench`, `test=b2b` |
| One stream, 128-byte reads at offset 8 | full rate | 99.8% | sign-off `bench`, `test=unaligned` |
| 64-byte reads (metadata limit) | 50 per 100 cycles | 53.8 per 100 cycles | sign-off `bench`, `test=unaligned` |
| Full rate at 1 us read latency | 256 tags | 100.0% at 256 tags (75.3% at 192, as derived) | `tb/run_1us_256.sh` in the release |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (26 of 30 at release 1.0) | sign-off `mutants` (runs/bench_power_checks.rst) |
| Coverage of lines and branches | 90% | 100% (912 lines, 381 branches) | sign-off `coverage` |
| Setup, full, SS / TT / FF | >= 0 | +44.7 / +190.3 / +233.3 ps | sign-off `slack` |
| Setup, half, SS / TT / FF | >= 0 | +330.8 / +375.6 / +403.3 ps | sign-off `slack` |
| Setup, shift, SS / TT / FF | >= 0 | +60.8 / +105.6 / +133.3 ps | sign-off `slack` |
| Hold, full, SS / TT / FF | >= 0 | +27.2 / +15.7 / +9.7 ps | sign-off `slack` |
| Hold, half, SS / TT / FF | >= 0 | +27.2 / +15.7 / +9.7 ps | sign-off `slack` |
| Hold, shift, SS / TT / FF | >= 0 | +27.0 / +13.8 / +6.0 ps | sign-off `slack` |
| Output setup / hold, worst of all modes | >= 0 | +214.2 / +47.5 ps | sign-off `slack` |
| Pulse width, worst of all modes | >= 0 | +422.7 ps (full, SS) | sign-off `slack` |
| Netlist equal to synthesis and to the RTL | proved | 6 of 6 (scan held off) | sign-off `equiv`, `rtl` |
| Clock-domain crossings | every one listed | 0 unlisted in each mode; 6 listed entries cover 589 crossings | sign-off `crossings` |
| Timing exceptions | each with a reason | 21, each with a reason and a path; 1,650 endpoints excepted | sign-off `exceptions` |
| Static IR drop, VDD / VSS | <= 2.5% | 0.99% / 0.84% (6.93 / 5.87 mV) | sign-off `ir` |
| DRC | no marker beyond a stock block's classes | 0 judged markers (258 rules, 166 of 828 windows) | sign-off `drc` |
| Router violations | 0 | 0 (0 opens, 0 shorts of 106,620 nets, none above M7) | sign-off `routing` |
| Global routing overflow | 0 | 0 tracks | `make gds` in the release, global route log (runs/route_overflow.rst) |
| Clock pin slew at typical | <= 60 ps | 46.4 ps | sign-off `clocks` |
| eng_clk insertion delay, full / half | <= 350 ps | 298.3 / 294.5 ps | `make measure` |
| eng_clk skew, full / half | <= 80 ps | 64.5 / 63.3 ps | `make measure` (runs/clock_lockup.rst) |
| Idle standard-cell power | <= 15% of full load | 4.7% (2.662 of 56.270 mW) | `make measure` (doc/results.rst) |
| SLVT share | <= 35% of cells | 2.7% of 103,692 cells | `make measure` |
| Utilization, 1.6:1 outline | 53% | 53.1% of a 220.64 x 353.16 um die (1.601:1) | `make measure` |
| Die area (outline goal) | <= 78,200 um2 | 77,923 um2 | sign-off `goals` |
| Scan | eight chains within 5% | 8 chains of 2,939 to 2,940 flops, 4 lockup latches; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Reset, four states | no control output unknown | none unknown in 400 eng_clk and 175 fab_clk cycles | `make reset-sim` |
| Rate switches with reads outstanding | 50, nothing lost | 52 switches (50 outstanding): 4,338 requests, 8,066 of 8,066 release beats, error counters 0 | `make switch-sim` on the final netlist |
| eng_clk pulse across switches | >= 0.5 ns | 0.501 ns high and low (zero-delay cells) | `make switch-sim` |
| Multiplexer enables change only while their own link clock is low | slack >= 0 | setup +362.8 / +416.1 ps, hold +71.9 / +34.0 ps (lnk5, SS / FF); lnk4 +831.0 / +885.8 and +72.3 / +33.6 ps | `make check-clk-mux` on the final layout (runs/clk_mux_timing.rst) |
| Macro enabled cycles, writes and reads | as the specification's count per macro | equal to the reference model's counts, or within its stated bounds, for all 18 macros in every run | sign-off `bench` (runs/bench_power_checks.rst) |
| Root gates closed when idle | within 6 edges of the last port event | 346 idle periods on the RTL, longest close 6 edges (sb, lst, meta); the same on both netlists | `make gate-sim-rtl`, `make gate-sim` (runs/root_gates.rst) |
| Timeout after idle periods of 150, 173 and 209 cycles | equal | 199 cycles after hand-out in all three | sign-off `bench`, `test=idle` |
| Cells | about 50,000 | 90,094 synthesized at NUM_TAGS 192, 103,692 routed | sign-off `size`, `make measure` |
| Tag allocator never offers a tag >= NUM_TAGS | proved | proved at 192 and 256 tags | `make proof-tag-alloc` (runs/tag_alloc_proof.rst) |
| Stream lists index their per-tag arrays below NUM_TAGS | proved | proved at 192 and 256 tags, with one assumption left unproved | `make proof-stream-lists` (runs/stream_lists_proof.rst) |
| Bank array end queue: at most two ends, entry 3 never used | proved | proved, with the release's rule on bank reads proved | `make proof-bank-queue` (runs/bank_queue_proof.rst) |
| Protocol models | no error | both pass (95,164 and 7,101,102 states) | `make model` in the release |

The worst path of each mode is in runs/worst_paths.rst. The timer's eng_clk
phases after the tree, which the zero-delay simulation cannot show, are in
doc/results.rst: in half every phase is at least 970 ps, and in full the low
phase at the register clock pins is 475.1 ps at the slow corner, because the
falling edge reaches them 24.9 ps later than the rising one; the library's
pulse-width check, which the sign-off run judges, has 422.7 ps of slack.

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
link up and nothing outstanding, is 4.7% of the workload's in full (2.662 of
56.270 mW, the clock tree included), against 15%. doc/results.rst gives the
definitions, activity windows, the power of each clock branch and what each
figure leaves out.

## Known weaknesses

- The eng_clk skew has 15.5 ps of margin in full (64.5 ps). About 40 ps of it
  is the 5% derate on the path that every sink shares, since the measurement
  takes no credit for the common path. The layout's global routing has one
  spot at 100% of what detailed routing can fill, so a later placement change
  can bring back an edge or two of overflow.
- In full, read strictly against half a lnk5_clk period, the timer's low phase
  at the register clock pins (475.1 ps slow, 484.5 ps fast) is 24.9 ps short
  of 0.5 ns, from the rise and fall delays of the trunk, multiplexers and tree.
  The requirement's bound is judged on the switch simulation, whose cells have
  no delay, so no run shows a switch with real cell delays.
- One mutant survives the bench: a read data retire select of the bank array
  stuck at 0 at entry 3 of its end queue, which `make proof-bank-queue`
  proves is never used (runs/bank_queue_proof.rst). The same proof shows that
  entry 2 is used, so three of the four entries can be used, at most two at
  once. Three others of the release 1.0 draw, an extra bank
  read, a bank chip enable stuck at 1 and the scoreboard's clock gate held
  open, are caught by the bench's checks of the macro enables, the macro clock
  stop and the timeout after idle (runs/bench_power_checks.rst).
- In a pause before a rate switch with reads outstanding no root gate closes,
  because the scoreboard's live tags and the stream lists' heads hold their
  wakes. Only an idle engine has its gates closed.
- The equivalence job takes an unknown value of the RTL as any value, because
  the stream lists' per-tag arrays of 192 entries are read with 8-bit tags.
  `make proof-tag-alloc` and `make proof-stream-lists` prove in CI that every
  array access that takes effect uses a tag below NUM_TAGS, but the second
  proof assumes that a refill follows only a link written since reset, which
  holds while the allocator never hands out a tag that is still in a list.
  That assumption is not proved: an induction over the allocator, the lists
  and the release together stayed undecided (runs/stream_lists_proof.rst), so
  the equivalence job's treatment of unknown values rests on the proofs and
  that one assumption.
- The bank array proof and the release's rule on bank reads are proved on
  each unit alone, and the stream lists proof on the lists, the scoreboard and
  the bank array one at a time, each with the others' proved outputs assumed.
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
- The ingress input registers load only with `cpl_valid`. Synthesis maps that
  to hold multiplexers, since leaf clock gating is not turned on.
- The power grid adds M7 straps between the M5/M6 and M8/M9 layers of the
  plan, because M6 and M8 run the same way in ASAP7. The IR drop is computed
  with ideal supplies at the 20 pin shapes of each rail on M9.
- The tag port takes a request whose stream changed while `req_valid` stayed
  1 on the quota of the stream seen before; the interface forbids such a change.
- A stream whose list holds only error reads releases one per two cycles.
- The ASAP7 kit has no antenna rules and no LVS deck; the sign-off command
  traces the GDS's metal to the cells' pins instead, and the SRAMs are black
  boxes with abstract, typical-only timing, so every path through them is an
  estimate. The DRC deck ran on 166 of the die's 828 windows.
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
| `make gate-sim-rtl` | the bench's ten runs on the RTL with the root-gate monitor (about 15 s) |
| `make place` | synthesis, floorplan, scan flop swap, macros, pins, grid, global placement and scan stitching, with placed timing per mode; fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF |

`make signoff` builds the layout to GDS (`make gds`: clock tree, routing,
final report, netlist, parasitics, GDS) and then runs, counting each step:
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
| `tests/` | inputs that the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
| `eco/` | ECO patches (none yet) |
