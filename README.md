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

![placed layout](doc/images/cre_placed.png)

The picture is the global placement: eight data banks in mirrored pairs along
the north edge and eight along the south edge, the two metadata macros at the
west and east ends of the centre band, the completion and link clock pins on
the west edge, the tag port north, the release east, AHB-Lite and scan south.

## Status

The design is **not signed off**. The trial netlist is complete at full size
and placed on the designed floorplan, and its placed timing meets every mode.
Clock trees, scan stitching, routing, the GDS and a whole sign-off run have
not been done yet, so every layout, power and sign-off timing target below is
open. The RTL is not frozen.

Figures come from one run of `make ci` on a clean clone of commit 55898f6
(21 minutes, 5 of 5 steps passed) and, for the 1 us row, from
`tb/run_1us_256.sh` on the same clone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Release throughput, workload | >= 99% | 99.8% | bench `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), 20 of 20 in control; listed in signoff/pending | `make test` at 5e935a9 |
| Coverage of lines and branches | 90% | 100% and 100% | `signoff run --only coverage` at 5e935a9 |
| Last completion beat to first released beat | <= 13 cycles | 11 cycles | bench `test=b2b` |
| One stream, 128-byte reads at offset 8 | full rate | 99.8% | bench `test=unaligned` |
| 64-byte reads (metadata limit) | 50 per 100 cycles | 53.8 per 100 cycles | bench `test=unaligned` |
| Full rate at 1 us read latency | 256 tags | 100.0% at 256 tags (75.3% at 192, as derived) | `tb/run_1us_256.sh`, bench `test=latency1us` |
| Rate switches with reads outstanding, nothing lost | 50 | 50 (RTL) | bench `test=rateswitch` |
| eng_clk pulse >= 0.5 ns across switches | netlist simulation | not run | open |
| Cells | about 50,000 | 90,619 at NUM_TAGS 192 | `make synth`, runs/cell_counts.rst |
| Setup, full, slow corner | >= 0 | +6.6 ps placed, ideal clocks | `make place` |
| Setup, half, slow corner | >= 0 | +176.6 ps placed | `make place` |
| Setup, fab_clk | >= 0 | +474.8 ps placed | `make place` |
| Setup, shift | >= 0 | +3,407.9 ps placed | `make place` |
| Constraints of every mode | sign-off's sdc, constrained, exceptions | pass | `make early` |
| Placed netlist equal to the RTL | proved | equivalent | `make equiv` |
| Hold, all modes, slow and fast corners | >= 0 | not measured | open |
| eng_clk insertion delay | <= 350 ps | no tree yet | open |
| eng_clk skew | <= 80 ps | no tree yet | open |
| Idle standard-cell power | <= 15% of full load | not measured | open |
| SLVT share | <= 35% of cells | not measured on a final netlist | open |
| Utilization | 53% | 54.4% of a 216.2 x 346.1 um die (1.601:1) | `make check-floorplan` |
| Static IR drop | <= 2.5% per rail | not measured | open |
| Scan | eight chains within 5% | flops swapped, chains not stitched | open |
| Protocol models | no error | both pass | `make model` |

The cell count is far above the plan's estimate of 50,000 at every accepted
tag count (96,059 at 256), so NUM_TAGS is set to 192, the accepted value
nearest it. Most registers sit where the tag count does not reach: the bank
write buffers and read data, the release skid buffer and the ingress pipeline.
The locked limits give a planned size of 100,000 cells, which is not the
requirements' figure of about 50,000.

## Known weaknesses

- Five mutants survive the bench, one more than the bar of 26 in 30 allows,
  so the check stands in signoff/pending: entry 3 of the bank array's end
  queue (never filled beyond two entries in stress traffic), one extra bank
  read by the release, a bank's chip enable stuck at 1, the metadata store's
  wake term and the scoreboard's clock gate held open. The last three change
  only power or the timeout tick's phase, which the ports do not show.
- The equivalence job takes an unknown value of the RTL as any value, because
  the per-tag arrays of 192 entries are read with 8-bit tags. The allocator
  never hands out a tag at or above NUM_TAGS; that argument is not proved.
- The ingress input registers load only with `cpl_valid`. Synthesis maps that
  to hold multiplexers until leaf clock gating is turned on, so the idle power
  benefit is not yet there.
- The power grid adds M7 straps between the M5/M6 and M8/M9 layers of the
  plan, because M6 and M8 run the same way in ASAP7. Eight rails along the
  south banks' top edge have no via up; the drop has not been measured.
- A stream whose list holds only error reads releases one per two cycles.
- `make ci` took 21 and 25 minutes on two clean clones, over its 20-minute aim; the early
  sign-off run is about 12 of them.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7
platform, Verilator, Yosys, OpenROAD and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions. `rumur` (Debian package) runs the protocol models.

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Target | What it does |
|---|---|
| `make test` | `signoff run signoff/cre.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, scan flop swap, macros, pins, grid and global placement, with placed timing per mode; fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF |

`make model` runs the two Murphi models (outside CI, about four minutes).
`tb/run_1us_256.sh` runs the 1 us workload on a 256-tag build. `build/` is
a link to a cache folder and is never committed; every stage is redone when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `cre` |
| `tb/` | the self-checking testbench and the project's SRAM models |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC for the modes full, half and shift |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan and check scripts |
| `tools/` | the make include, the synthesis script and notes that name the tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
| `eco/` | ECO patches (none yet) |
