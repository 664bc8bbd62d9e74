# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off**. The RTL and testbench pass at full size but for one listed
latency case, and the flow runs through placement, the clock tree and global routing on the
designed floorplan. Placed timing meets the clock, and global routing clears without
overflow. Detailed routing, GDS and the full sign-off run have not been reached.

The RTL and the outline are frozen at commit 7d8ce41. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

<img src="runs/place.png" width="420" alt="Placed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

| Target | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps, WNS no worse than -59 ps at placement | WNS +25.9 ps, TNS 0 | place-2, commit 804cd2d |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +11.2 ps, hold +9.9 ps (placement estimate) | cts-1, commit 804cd2d |
| Clock tree, `clk` at SS | under 40 ps skew, under 300 ps insertion | 68.3 ps skew, 402.7 ps insertion | cts-1 |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | 53.1 to 100.7 ps | cts-1 |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.996 | bench `+test=workload`, commit 804cd2d |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate`, commit 804cd2d |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.014 | bench `+test=backlog`, commit 804cd2d |
| Latency, header at an empty queue | at most 10 cycles | 8 for a lone header, 11 in a burst of first headers into seven empty classes | bench `+test=workload`, commit 993ba9c |
| Cells | about 50,000 planned, 100,000 ceiling | 82,073 synthesized | place-2 |
| Utilization of the placed scan netlist | 46% | 45.0% | place-2 |
| Outline | about 1.3:1, wide east-west | 213.4 x 164.2 um core (1.300) | place-2 |
| SLVT share | at most 25% of cells | 10.1% | place-2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 (burst check reported, not failed) | signoff mutants, commit 993ba9c |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches (same condition) | signoff coverage, commit 993ba9c |
| Four-state simulation | no unknown output after reset | every output known from the first cycle | `make xcheck`, netlist of place-2 |
| Scan shift | every chain shifts | 16 of 16 chains | `make scan-sim` on the clock-tree database of cts-1 |
| Global routing | no overflow | 0 with a track reduction for each layer; 1,216 at a flat 25% | grt-2, grt-1 |
| Routing, setup and hold on extracted parasitics, IR drop, DRC, LVS | sign-off | not run | |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`. The macro's
Liberty is typical only, so every figure that rests on it is an estimate.

## What is open

- Detailed routing, GDS and the full sign-off run have not been reached. Global routing at
  a flat 25% track reduction overflowed in one column between the south macro row and the
  keep-out (grt-1); with a reduction for each layer it clears (grt-2), and detailed routing
  follows from there. The global router fails (GRT-0228) with the double rule on all 506
  trunk nets, so the rule is now kept only on the 10 nets nearest the clock ports.
- A burst of first write headers into seven empty classes behind a write backlog leaves
  its last header 11 cycles after acceptance, against 10. Header acceptance must allow for
  the slots that first headers still need. While this run fails, the sign-off command runs
  neither the mutants nor the coverage check; their figures above come from a copy of the
  bench that reports this one check instead of failing on it.
- The sector rate reads 0.996 against 1.0 (0.995 to 0.999 over five seeds).
- The clock tree misses the plan's skew and insertion aims, and hold repair added 9,970
  buffers, the worst of them on scan paths.
`signoff/pending` lists each miss with its figure or cause.

## Building

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off; all are installed on the project's
machines. `make model` also needs Debian's `rumur`, which `make model-tools` installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the flow through placement, the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitch, detailed placement, in `build/flow/` |
| `make cts`, `make grt` | the clock tree with timing repair at SS and FF; global routing with its congestion map |
| `make route`, `make finish` | detailed routing; fill, final reports, netlist, parasitics, GDS and picture (not yet run on this design) |
| `make signoff` | every stage at full effort to GDS, then `signoff run` and the project's own checks |
| `make floorplan-check` | holds the placed database to the floorplan and scan targets |
| `make clock-report` | skew and insertion delay at SS and FF, and the early tap at every macro clock pin |
| `make scan-sim` | a shift simulation through all 16 scan chains of the final (else the placed) database |
| `make xcheck` | the four-state Icarus simulation of the synthesized netlist |
| `make bench-runs` | every testbench run, outside `signoff` |
| `make model` | the Murphi models of the stream protocol and the grant pipeline |

`make ci` runs `signoff run signoff/flit_packer.toml --only lock,design,bench,mutants,coverage`, then
`make ci-flow`, then `signoff run signoff/flit_packer.toml --early build/flow/3_2_place.odb`.
Each own check has a bad-input target that must fail (`floorplan-check-test`,
`clock-report-test`, `scan-sim-bad`, `xcheck-bad`, `bench-bad`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its stream receiver model |
| `model/` | the macro's simulation model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/`, `tests/` | the floorplan check, its bad-input test, the four-state check, CI |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, design review, protocol models |
| `runs/` | the table of runs, run records, the layout picture and report excerpts |
