# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off**. The last whole `make signoff` is signoff-2 (commit
e3c8ac4): function, logic, equivalence, crossings, placement, grid, power and the constraint
checks pass, hold passes in both modes at every corner, setup misses by 1.5 ps on 3
endpoints, and IR drop, slew, clock-pin slew, routing, DRC and LVS fail. Since then the flow
has changed at the causes that signoff-2 and route-3 showed: the grid's via arrays and strap
pitches, a padded and spread datapath, realistic global-route reductions, cheap repair at
global route, clock leaves split at the keep-out, an uncapped router, and a repair round that
reroutes only what it changes. On the new placement the router ends with 3 markers (route-5,
against route-3's 2,140 after iteration 7), all of them on nets that the global router's
overflow left across the keep-out. None of these changes has yet been read
by a sign-off run.

The RTL and the outline are frozen at commit 7d8ce41. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

<img src="runs/final.png" width="420" alt="Routed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

Each figure names its run, and each run's record in `runs/` names its commit.

| Target | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps | WNS +5.7 ps, TNS 0 (+31.9 ps in the trial place-8) | place-7, commit cbeed23 |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +1.4 ps, hold +9.9 ps (placement estimate) | cts-8, commit cbeed23 |
| Global routing at the realistic reductions | no overflow | 2,844 on the first route, 4,369 after repair, mostly on M6, M4 and M2; stage 1,126 s at 8 threads (grt-4: 4,517 s at 12) | grt-7, commit 018c63d |
| Core clock at the global-route estimate | setup and hold met | setup -86.5 ps, hold -8.4 ps after the second route | grt-7 |
| Core clock on route-5's extracted wires, before repair | setup and hold met | setup -115.8 ps (TNS -24.0 ns), hold -8.2 ps at FF; shifter clock pins at up to 461 ps of slew | route-5 |
| Detailed routing | no markers | 3 at the router's end, all at the keep-out (route-3: 2,140 after iteration 7); 5,371 after iteration 1 against route-3's 20,244; 5,549 s at 8 threads | route-5, commit 018c63d |
| Repair round on the routed database | reroutes only the nets it changes | 220 of 220 nets, 3,321 s at 4 threads on route-3; setup +5.1 ps and hold +2.5 ps on the flow's extraction, and 5,791 markers after its two router iterations (4,911 in route-3's hot spot) | repair-3 |
| ECO cells added and moved, clock cells changed | under 3% (3,123), none | 102 added and 2 moved; 0 of 1,577 clock cells | eco-1, on route-3's database |
| ECO budgets, `credit_return` 640 ps and sector output 560 ps | met at SS and FF | setup +1.0 ps and hold +7.1 ps for the whole block in the sign-off command's slack check; +268.2 and +394.1 ps setup at SS at the two port groups | eco-1 |
| Clock tree, `clk` at SS | under 40 ps skew, under 300 ps insertion | 74.7 ps skew, 381.8 ps insertion (69.9 ps skew at FF), routed | `scripts/clock_report.tcl` in signoff-2, commit e3c8ac4 |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | 34.0 to 43.5 ps at 11 pins, routed; at least 89.2 ps at SS on the placement estimate in cts-8 | signoff-2; cts-8 |
| Setup and hold on extracted parasitics, both modes, SS, TT and FF | met | setup -1.5 ps at SS in func (3 endpoints, TNS -3.4 ps); hold met everywhere; shift met | signoff-2, commit e3c8ac4 |
| Slew | Liberty's limits, 60 ps at clock pins at TT | 303 pins over 320 ps at SS, 55 at TT and FF; 12 clock pins at up to 88.6 ps at TT | signoff-2 |
| Static IR drop, 1.5 mW per macro | at most 2% per rail | VDD 2.56% at `u_data_buffer.u_sram_2`, VSS under 2% (grid since changed, not read) | signoff-2 |
| DRC, LVS | clean | 226 deck markers, 143 of them on the grid's stacked-via pads (M6.W.2, since fixed, not read); 127 shorts | signoff-2 |
| Power on the workload at SS | reported | 80.7 mW (an estimate: typical-only macro model) | signoff-2 |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.998 (0.996 to 0.999 over seeds 1 to 4), four attempts | bench `+test=workload`, commit 7d8ce41 |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate`, commit 7d8ce41 |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.0 | bench `+test=backlog`, commit 7d8ce41 |
| Latency, header at an empty queue | at most 10 cycles | 10 | bench `+test=workload`, `+test=flit_boundary`, commit 7d8ce41 |
| Cells | about 83,000 planned (by unit in the implementation plan), 100,000 ceiling | 83,017 synthesized | place-7 |
| Utilization of the placed scan netlist | 46% | 45.7% | place-7 |
| Outline | about 1.3:1, wide east-west, at most 36,874 um2 | 214.542 x 164.160 um core, 218.862 x 168.480 um die (36,874 um2), fixed at RTL freeze | place-7 |
| SLVT share | at most 25% of cells | 10.6% | place-7 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor's state is checked unreachable on every bench run | signoff mutants, commit f26ccb5 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff coverage, commit 7d8ce41 |
| Protocol models | no error, 10-cycle bound | all four runs pass | `make model`, commit 7d8ce41 |
| Four-state simulation | no unknown output after reset | every output known from the first cycle after reset release | `make xcheck` in signoff-2 |
| Scan shift | every chain shifts | 16 of 16 chains, all 13,274 scan flops | `make scan-sim` in signoff-2 |
| Gate-level simulation, equivalence, RTL match, crossings | pass | pass | signoff-2 |
| `make signoff` from an empty build | within five hours at the pinned thread count | not measured on the current flow; signoff-2's stages and sign-off run add up to 3.7 hours at 12 threads, with the router stopped after iteration 7 and the own checks not counted | signoff-2 |

The run records are in `runs/`, with the table of runs in `runs/runs.rst` and the sign-off
command's recorded figures in `runs/signoff.csv`. The macro's Liberty is typical only, so
every figure that rests on it is an estimate.

## What is open

- Routing: global routing at the realistic reductions overflows (4,369 after repair in
  grt-7), mostly on the horizontal layers over the datapath and the south row, and its second
  route after the repairs costs 97 ps of setup (-86.5 ps). The router on it ends with 3
  markers (route-5): two M2 wires across the keep-out and one M4 wire at its edge, on guides
  that the global router's overflow left through the blockage. DRC shorts
  and LVS follow from the route.
- The repair round on the routed database now reroutes only the nets it changes and stands
  in the chain before the finish stage (repair-2), but its router stops after iteration 1
  and has not yet run on a clean route.
- IR drop, the 143 grid-via markers, slew at the shifter's inputs and the clock pins at the
  keep-out each have a change at their cause in the flow; none has been read by a sign-off
  run.
- Setup misses by 1.5 ps on 3 endpoints in signoff-2.
- The clock tree misses the plan's skew and insertion aims (74.7 ps and 381.8 ps at SS on
  signoff-2's wires). 79 ps of the insertion is the port net from the clk pin to the root
  buffers; a root buffer at the port has not been tried. 11 macro clock pins lead by 34.0
  to 43.5 ps at FF against 45, though sign-off finds no hold miss at any macro input.
- The sector rate reads 0.998 against 1.0 after four attempts; the fourth reached 1.000 on
  three of four seeds and is described in the implementation plan.
- The credit-return ECO ran once, on route-3's final database (eco-1): 73 pins moved to the
  east edge, no clock cell changed, 104 cells added or moved, both new budgets met. Its
  router leaves 5,987 markers, 187 on the moved credit nets and 4,969 in route-3's hot spot,
  and the sign-off command fails its clock-pin and slew items, both inherited from route-3.
  It needs the clean base route. The hand-off views have not been written from this pass.

## Building

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Xvfb for the
layout pictures, and the `signoff` command, which is the project's sign-off; all are
installed on the project's machines. `make model` also needs Debian's `rumur`, which
`make model-tools` installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the flow through placement, the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitch, detailed placement, in `build/flow/` |
| `make cts`, `make grt` | the clock tree with timing repair at SS and FF; global routing with its congestion map |
| `make route`, `make route-repair`, `make finish` | detailed routing; repair of slew, clock-pin slew, setup and hold on the extracted wires, and a new route of the nets it changed; fill, final reports, netlist, parasitics, GDS and picture |
| `make eco`, `make views-eco` | the credit-return ECO on the base's final database, in `build/flow_eco/`: pins moved, moved nets buffered and routed, the repair round with the clock tree frozen, fill, GDS; its hand-off views |
| `make signoff-eco` | the ECO after the base, then `signoff run signoff/flit_packer_eco.toml` and the ECO's own checks |
| `make clock-compare`, `make eco-cell-count` | every clock cell and tree net of the ECO against the base; the cells the ECO added and moved against 3% of the base's |
| `make signoff` | every stage at full effort to GDS, then `signoff run --record` and the project's own checks; `THREADS=12` was used for signoff-2, and `THREADS=8` for the runs since |
| `make views` | the hand-off views of the routed block: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, GDS |
| `make floorplan-check` | holds the placed database to the floorplan and scan targets |
| `make clock-report` | skew and insertion delay at SS and FF, and the early tap at every macro clock pin |
| `make scan-sim` | a shift simulation through all 16 scan chains of the final (else the placed) database |
| `make xcheck` | the four-state Icarus simulation of the synthesized netlist |
| `make bench-runs` | every testbench run, outside `signoff`, with the grant stage check of `flit_packer_checked_tb` |
| `make model` | the Murphi models of the stream protocol and the grant pipeline |

`make ci` runs `signoff run signoff/flit_packer.toml --only lock,design,bench,mutants,coverage`,
then `make bench-runs bench-bad`, then `make ci-flow`, then
`signoff run signoff/flit_packer.toml --early build/flow/3_2_place.odb`.
Each own check has a bad-input target that must fail (`floorplan-check-test`,
`clock-report-test`, `clock-compare-test`, `eco-cell-count-test`, `scan-sim-bad`,
`xcheck-bad`, `bench-bad`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its stream receiver model |
| `model/` | the macro's simulation model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/`, `tests/` | the floorplan check and clock report, their bad-input tests, the scan and four-state checks, CI |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, design review, protocol models |
| `runs/` | the table of runs, run records, the layout pictures and report excerpts, the recorded sign-off figures |
