# cre: read completion reassembly engine

cre is the read completion reassembly engine of one PCIe Gen5 x16 host port.
It hands out one of 192 tags to the DMA requester, takes the completions of
the transaction layer as 512-bit beats, realigns their payload into sixteen
256x128 data banks, and releases each read to the DMA hub in the order in
which its stream issued it, at one beat in and one beat out per cycle. It is
one flat level in ASAP7 at 1.0 GHz, with three clocks (link, fabric, scan)
into one layout and the modes full, half and shift. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![routed layout](doc/images/cre_routed.png)

The picture is the routed layout (220.6 x 353.2 um): eight data banks in
mirrored pairs along the north edge and eight along the south edge, the two
metadata macros at the west and east ends of the centre band, the logic in the
band and the middle gaps, and the clock wires over it. The completion and link
clock pins are on the west edge, the tag port north, the release east,
AHB-Lite and scan south.

## Status

The sign-off command gives **SIGNOFF PASS** (27 checks passed, 55 min,
`-j 8`) at commit 06241ff, run on the layout that `make signoff` built from a
clean clone of commit 0b535b7, which is byte for byte the layout that the
current flow builds (runs/clean_signoff.rst). The project's own checks pass on
that layout. One `make signoff` run at the current commit from a clean
checkout, which gives both in one command, has not been made yet, so the
design is not declared signed off. The RTL is frozen at commit bf5f5dc.
`make signoff` builds the layout to GDS with eight stitched scan chains, the
project's clock root and tree, routing on M2 to M7 without router violations,
filler and the merged GDS, then runs the sign-off command and the project's
own checks. An item that misses stands in [signoff/pending](signoff/pending)
with its figure; the list is empty.

That run, in a clean clone of commit 0b535b7 (1 h 37 min,
runs/clean_signoff.rst), ended SIGNOFF FAIL with 26 checks passed, slack
among them with 54 of 54 items in every mode and corner. Mutants were OPEN at
25 of 30 (bar 26); the errors run has since caught one more (26 of 30,
runs/mutants_queue.rst). The record check failed only because the pending
list still held its row while the run wrote runs/signoff.csv, which is now
committed and the row removed. Of the project's own checks, the clock script
of that commit counted the trunk and the multiplexer twice and failed
insertion and skew; the corrected script passes both on the same layout
(runs/clock_measure.rst). Every other own check passed.

`make ci` on a clean clone of commit 14dba8d passed all five steps in
16 min 37 s, the mutants check among them (26 of 30 and 20 of 20).

Figures come from that layout, which is byte for byte the layout of the RTL
freeze and of the current flow, measured by the runs that the table names.

| Target | Required | Measured | Run |
|---|---|---|---|
| Release throughput, workload | >= 99% | 99.8% | bench `test=workload` |
| Last completion beat to first released beat | <= 13 cycles | 11 cycles | bench `test=b2b` |
| One stream, 128-byte reads at offset 8 | full rate | 99.8% | bench `test=unaligned` |
| 64-byte reads (metadata limit) | 50 per 100 cycles | 53.8 per 100 cycles | bench `test=unaligned` |
| Full rate at 1 us read latency | 256 tags | 100.0% at 256 tags (75.3% at 192, as derived) | `tb/run_1us_256.sh` (previous landing), bench `test=latency1us` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 in control | sign-off run at 06241ff, `mutants` (runs/mutants_queue.rst) |
| Coverage of lines and branches | 90% | pass | sign-off run, `coverage` |
| Setup, full / half / shift, slow corner | >= 0 | +40.4 / +332.5 / +62.5 ps | sign-off run, `slack` |
| Hold, every mode, slow, typical and fast | >= 0 | +8.2 ps (fast corner) | sign-off run, `slack` |
| Netlist equal to synthesis and to the RTL | proved | pass (scan held off) | sign-off run, `equiv`, `rtl` |
| Clock-domain crossings | every one listed | pass | sign-off run, `crossings` |
| Static IR drop, each rail | <= 2.5% | pass | sign-off run, `ir` |
| Routing on M1 to M7 | no open, short or violation | pass, 0 router violations | sign-off run, `routing` |
| eng_clk insertion delay, full / half | <= 350 ps | 301.8 / 299.7 ps | `make measure` (runs/clock_measure.rst) |
| eng_clk skew, full / half | <= 80 ps | 76.3 / 75.3 ps | `make measure` |
| Idle standard-cell power | <= 15% of full load | 4.6% (2.56 of 55.75 mW) | `make measure` |
| SLVT share | <= 35% of cells | 2.5% of 104,810 cells | `make measure` |
| Utilization, 1.6:1 outline | 53% | 53.2% of a 220.6 x 353.2 um die (1.601:1) | `make measure` |
| Scan | eight chains within 5% | 8 chains of 2,939 to 2,940 flops, 4 lockup latches; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Reset, four states | no control output unknown | pass | `make reset-sim` |
| Rate switches with reads outstanding | 50, nothing lost | 52 switches, nothing lost | `make switch-sim` on the final netlist |
| eng_clk pulse across switches | >= 0.5 ns | 0.501 ns high and low (zero-delay cells) | `make switch-sim` |
| Cells | about 50,000 | 90,094 synthesized at NUM_TAGS 192, 104,810 routed | sign-off run (runs/signoff.csv), `make measure` |
| Protocol models | no error | both pass | `make model` (previous landing) |

The cell count is far above the plan's estimate of 50,000 at every accepted
tag count (96,059 at 256), so NUM_TAGS is set to 192, the accepted value
nearest it. Most registers sit where the tag count does not reach: the bank
write buffers and read data, the release skid buffer and the ingress pipeline.
The locked limits give a planned size of 100,000 cells, which is not the
requirements' figure of about 50,000.

## Known weaknesses

- The eng_clk skew meets its limit by 3.7 ps (76.3 ps in full). The late
  arrivals alone spread over 38.6 ps, the lockup latch `scan_lockup_3_0` is
  the earliest sink, and the rest is the derate on the shared path. Insertion
  and skew figures before runs/clock_measure.rst counted the trunk and the
  multiplexer twice.
- Four mutants survive the bench, within the bar of 26 in 30: entry 3 of
  the bank array's end queue, which no input reaches (the queue never holds
  more than two entries), one extra bank read by the release, a bank's chip
  enable stuck at 1 and the scoreboard's clock gate held open
  (runs/mutants_queue.rst). The end queue's entries 2 and 3 are never used.
- The equivalence job takes an unknown value of the RTL as any value, because
  the per-tag arrays of 192 entries are read with 8-bit tags. The allocator
  never hands out a tag at or above NUM_TAGS; that argument is not proved.
- The ingress input registers load only with `cpl_valid`. Synthesis maps that
  to hold multiplexers, since leaf clock gating is not turned on. The idle
  ratio still measured 4.6%.
- The power grid adds M7 straps between the M5/M6 and M8/M9 layers of the
  plan, because M6 and M8 run the same way in ASAP7.
- The tag port takes a request whose stream changed while `req_valid` stayed
  1 on the quota of the stream seen before; the interface forbids such a change.
- A stream whose list holds only error reads releases one per two cycles.
- The ASAP7 kit has no antenna rules and no LVS deck; the sign-off command
  traces the GDS's metal to the cells' pins instead, and the SRAMs are black
  boxes with abstract, typical-only timing, so every path through them is an
  estimate.
- No metal fill is added: the platform has no fill rules for it.
- The whole sign-off run takes well over an hour on this machine; `make ci`
  leaves it out, as it should.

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
| `make place` | synthesis, floorplan, scan flop swap, macros, pins, grid, global placement and scan stitching, with placed timing per mode; fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF |

`make signoff` builds the layout to GDS (`make gds`: clock tree, routing,
final report, netlist, parasitics, GDS) and then runs, counting each step:
the whole sign-off run, `scan-sim`, `reset-sim`, `switch-sim` and `measure`.
`make model` runs the two Murphi models (outside CI, about four minutes).
`tb/run_1us_256.sh` runs the 1 us workload on a 256-tag build. `build/` is
a link to a cache folder and is never committed; every stage is redone when
the content of its inputs changes. `make views` writes the hand-off views
under `build/cre/views/`: the GDS, the netlist, the SPEF, the abstract LEF, a
flat SDC for each of the three modes, and slow and fast Liberty timing models
for each mode, each model written with one corner loaded
([doc/integration.rst](doc/integration.rst)).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `cre` |
| `tb/` | the self-checking testbench, the netlist benches (`tb/gate/`) and the project's SRAM models |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC for the modes full, half and shift, and the layout's own set |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock, check and measurement scripts |
| `tools/` | the make includes, the synthesis script and notes that name the tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
| `eco/` | ECO patches (none yet) |
