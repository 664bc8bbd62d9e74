# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off** (SIGNOFF OPEN). The last whole `make signoff` is signoff-4 (commit 727a5c1
for its final database): function, logic, equivalence, crossings, placement, grid, power, DRC
and the constraint checks pass, and the route stage ends at zero router markers (route-7).
The repair round after it leaves 28 router markers, 23 LVS shorts, setup at -13.6 ps and hold
at -15.8 ps, and its clock-pin slew buffers break the port skew at five registers. Slew at
63 pins and IR drop (VDD 2.51%, VSS 2.75%) also miss. The sector rate reads 0.998 against 1.0.
The credit-return ECO stopped in its first stage on this database (eco-2), so neither
revision has been handed over or released.

The RTL and the outline are frozen at commit 7d8ce41. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

<img src="runs/final.png" width="420" alt="Routed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

Each figure names its run, and each run's record in `runs/` names its commit.

| Target | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps | WNS +5.7 ps, TNS 0 | place-7, commit cbeed23 (equal in signoff-4) |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +0.9 ps, hold +9.9 ps (placement estimate) | cts-9 and signoff-4, commit 72844e3 |
| Global routing at the realistic reductions | no overflow | 2,800 on the first route, 4,392 after repair, mostly on M6, M4 and M2; 1,029 s at 8 threads | signoff-4 (as grt-8) |
| Core clock at the global-route estimate | setup and hold met | setup -86.0 ps, hold -5.8 ps after the second route | signoff-4 (as grt-8) |
| Detailed routing | no markers | 0 at the route stage's end, after 5 iterations, 2,987 s at 8 threads (route-6: 2 across the keep-out, 5,140 s) | route-7 in signoff-4, commit 72844e3 |
| Repair round on the routed database | reroutes only the nets it changes, no markers | 722 nets; setup -89.3 ps before and +5.6 ps after its repair; 28 markers when its router stops after iteration 8 (without the stop, 3,006 by iteration 57) | signoff-4, commit 727a5c1 |
| Setup and hold on extracted parasitics, both modes, SS, TT and FF | met | setup -13.6 ps at SS in func (5 endpoints, TNS -39.2 ps); hold -15.8 ps at FF (12 endpoints) and -5.9 ps at TT (1); shift setup met | signoff-4 |
| Port skew, `clk` | 5% of the period (58.8 ps) | 75.2 ps at SS at 5 of 1,913 port registers, behind a clock-pin slew buffer of the repair round | signoff-4 |
| Clock tree, `clk` | under 40 ps skew, under 300 ps insertion | 161.8 ps skew, 421.5 ps insertion at SS (124.9 ps and 301.3 ps at FF), routed | `scripts/clock_report.tcl` in signoff-4 |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | 55.9 ps or more at every macro clock pin, routed | `scripts/clock_report.tcl` in signoff-4 |
| Slew | Liberty's limits, 60 ps at clock pins at TT | 63 pins over 320 ps at SS, 52 at TT, 49 at FF (worst 453 ps); clock pins at most 52.8 ps at TT | signoff-4 |
| Static IR drop, 1.5 mW per macro | at most 2% per rail | VDD 2.51%, VSS 2.75%, both at a clock buffer of the register tree beside the south macro row | signoff-4 |
| DRC, LVS | clean | DRC 0 markers in the 75 windows drawn (26,711 in rules that stock blocks break, not judged); LVS 23 shorts at the repair round's markers | signoff-4 |
| Power on the workload at SS | reported | 82.4 mW, macros 55.2 mW (an estimate: typical-only macro model) | signoff-4 |
| ECO cells added and moved, clock cells changed | under 3% (3,123), none | 102 added and 2 moved; 0 of 1,577 clock cells (on route-3's database); on signoff-4's database the ECO stopped in its first stage | eco-1; eco-2 |
| ECO budgets, `credit_return` 640 ps and sector output 560 ps | met at SS and FF | +268.2 and +394.1 ps setup at SS at the two port groups on route-3's database | eco-1 |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.998 (0.996 to 0.999 over seeds 1 to 4), four attempts | bench `+test=workload`, commit 7d8ce41; signoff-4 |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate`, signoff-4 |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.0 | bench `+test=backlog`, signoff-4 |
| Latency, header at an empty queue | at most 10 cycles | 10 | bench `+test=workload`, `+test=flit_boundary`, signoff-4 |
| Cells | about 83,000 planned (by unit in the implementation plan), 100,000 ceiling | 83,017 synthesized; 101,564 placed with tree and repair | signoff-4 |
| Utilization of the placed scan netlist | 46% | 45.7% | floorplan check in signoff-4 |
| Outline | about 1.3:1, wide east-west, at most 36,874 um2 | 214.542 x 164.160 um core, 218.862 x 168.480 um die (36,874 um2), fixed at RTL freeze | signoff-4 |
| SLVT share | at most 25% of cells | 10.6% | place-7 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor's state is checked unreachable on every bench run | signoff-4 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-4 |
| Protocol models | no error, 10-cycle bound | all four runs pass | `make model`, commit 7d8ce41 |
| Four-state simulation | no unknown output after reset | every output known from the first cycle after reset release | `make xcheck` in signoff-4 |
| Scan shift | every chain shifts | 16 of 16 chains, all 13,274 scan flops | `make scan-sim` in signoff-4 |
| Gate-level simulation, equivalence, RTL match, crossings | pass | pass | signoff-4 |
| `make signoff` from an empty build | within five hours at the pinned thread count | stages 9,455 s and the sign-off command 2,615 s at 8 threads, about 3.5 hours with the own checks; two stopped starts of the repair round not counted | signoff-4 |

The run records are in `runs/`, with the table of runs in `runs/runs.rst` and the sign-off
command's recorded figures in `runs/signoff.csv`. The macro's Liberty is typical only, so
every figure that rests on it is an estimate.

## What is open

- Repair round: its router stops after iteration 8 with 28 markers, most of them M2 shorts
  at the pins of buffers that the round placed among the shifter's AND-OR cells. Run on,
  the router grows them to 3,006, and a router session on the nets of both sides begins
  again at 28. The next step is to move the new cells that the markers name and route their
  nets again. The markers give the routing, LVS (23 shorts) items.
- Timing after the round: setup -13.6 ps at the shifter's header-valid paths and hold
  -15.8 ps at FF, because the round's router redraws its 722 nets round the new cells after
  the timing repair. The round's clock-pin slew buffers put five fabric data port registers
  75 ps after the mean clock arrival (port skew).
- Slew at 63 pins on the extracted wires, not yet traced to their nets.
- IR drop 2.51% on VDD and 2.75% on VSS at a clock buffer of the register tree beside the
  south macro row.
- The clock tree misses the plan's skew and insertion aims (161.8 ps and 421.5 ps at SS).
  Every macro clock pin now leads by 55.9 ps or more at FF.
- The sector rate reads 0.998 against 1.0 after four attempts; the fourth reached 1.000 on
  three of four seeds and is described in the implementation plan.
- The credit-return ECO ran once, on route-3's final database (eco-1: 73 pins moved, no
  clock cell changed, 104 cells added or moved, both new budgets met). On signoff-4's
  database its first stage stopped (eco-2): the repair on the moved nets times the block on
  the global-route estimate, which cannot be built for a net of the base's markers. Neither
  revision's views are handed over, and release 1.0 has not been made.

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
| `make signoff` | every stage at full effort to GDS and the views, then `signoff run --record` and the project's own checks; `THREADS=8` for signoff-4 |
| `make views` | the hand-off views of the routed block: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, GDS |
| `make views-update`, `make views-eco-update` | copy the text views into `views/base` and `views/eco`, which sign-off holds equal to each rebuild |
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
| `views/` | the committed text views of each revision (generated, see `views/README.md`) |
