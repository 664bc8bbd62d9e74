# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off** (SIGNOFF OPEN). The last whole `make signoff` is signoff-5
(commit 036a053 for its final database): every check passes except three. The repair round
after the route leaves one router marker, an M4 spacing between a net and the keep-out's
west edge (routing), setup misses by 18.5 ps at SS on 33 endpoints where the assembler's
gated ring clock comes 54 ps before the shifter's launch (slack), and the sector rate reads
0.998 against 1.0 (goals). IR drop, LVS, slew, port skew, DRC and hold pass. The base
revision's text views are committed in `views/base`; the credit-return ECO on this database
is described under What is open, and release 1.0 has not been made.

The RTL and the outline are frozen at commit 7d8ce41. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

<img src="runs/final.png" width="420" alt="Routed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

Each figure names its run, and each run's record in `runs/` names its commit.

| Target | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps | WNS +9.9 ps, TNS 0 | signoff-5 (place-7: +5.7 ps) |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +2.5 ps, hold +9.8 ps (placement estimate) | signoff-5 |
| Global routing at the realistic reductions | no overflow | 4,015 after repair, mostly on M6, M4 and M2; 708 s at 8 threads | signoff-5 |
| Core clock at the global-route estimate | setup and hold met | setup -76.2 ps, hold -27.8 ps | signoff-5 |
| Detailed routing | no markers | 0 at the route stage's end, at its iteration 8, 2,037 s at 8 threads | signoff-5, commit 036a053 |
| Repair round on the routed database | reroutes only the nets it changes or crosses, no markers | 1,782 nets; setup -70.7 ps before and +2.8 ps after its repair; 7 markers after its first router session, then 1 through three marker passes (an M4 spacing to the keep-out's edge) | signoff-5; repair-6 (34, 1, 0 on signoff-4's route) |
| Setup and hold on extracted parasitics, both modes, SS, TT and FF | met | setup -18.5 ps at SS in func (33 of 28,075 endpoints, TNS -0.249 ns); hold met (+1.7 ps at FF); shift met | signoff-5 |
| Port skew, `clk` | 5% of the period (58.8 ps) | met | signoff-5 |
| Clock tree, `clk` | under 40 ps skew, under 300 ps insertion | 177.6 ps skew, 443.0 ps insertion at SS (140.3 ps and 321.8 ps at FF), routed | `scripts/clock_report.tcl` in signoff-5 |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | 63.8 ps or more at every macro clock pin, routed | `scripts/clock_report.tcl` in signoff-5 |
| Slew | Liberty's limits, 60 ps at clock pins at TT | met at every pin and corner | signoff-5 |
| Static IR drop, 1.5 mW per macro | at most 2% per rail | VDD 1.04%, VSS 1.29% | signoff-5 (ir-1 for the grid) |
| DRC, LVS | clean | DRC 0 markers in the windows drawn (rules that stock blocks break not judged); LVS clean | signoff-5 |
| Power on the workload at SS | reported | 82.1 mW, macros 55.2 mW (an estimate: typical-only macro model) | signoff-5 |
| ECO cells added and moved, clock cells changed | under 3% (3,172), none | 8 added and 0 moved; 0 of 1,589 clock cells and 0 of 1,591 tree nets changed | eco-3, `make eco-cell-count` and `make clock-compare` |
| ECO budgets, `credit_return` 640 ps and sector output 560 ps | met at SS and FF | setup +271.3 ps and +362.2 ps at SS, hold +13.1 ps and +27.6 ps at FF, at the finish stage | eco-3 |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.998 (0.996 to 0.999 over seeds 1 to 4), four attempts | bench `+test=workload`, commit 7d8ce41; signoff-5 |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate`, signoff-5 |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.0 | bench `+test=backlog`, signoff-5 |
| Latency, header at an empty queue | at most 10 cycles | 10 | bench `+test=workload`, `+test=flit_boundary`, signoff-5 |
| Cells | about 83,000 planned (by unit in the implementation plan), 100,000 ceiling | 83,017 synthesized; 100,003 placed with tree and repair, and 5,737 taps | signoff-5 |
| Utilization of the placed scan netlist | 46% | 45.7% | floorplan check in signoff-5 |
| Outline | about 1.3:1, wide east-west, at most 36,874 um2 | 214.542 x 164.160 um core, 218.862 x 168.480 um die (36,874 um2), fixed at RTL freeze | signoff-5 |
| SLVT share | at most 25% of cells | 10.6% | place-7 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor's state is checked unreachable on every bench run | signoff-5 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-5 |
| Protocol models | no error, 10-cycle bound | all four runs pass | `make model`, commit 7d8ce41 |
| Four-state simulation | no unknown output after reset | every output known from the first cycle after reset release | `make xcheck` in signoff-5 |
| Scan shift | every chain shifts | 16 of 16 chains, all 13,274 scan flops | `make scan-sim` in signoff-5 |
| Gate-level simulation, equivalence, RTL match, crossings | pass | pass | signoff-5 |
| `make signoff` from an empty build | within five hours at the pinned thread count | stages 8,524 s and the sign-off command about 1,800 s at 8 threads, about 2.9 hours with the own checks | signoff-5 |

The run records are in `runs/`, with the table of runs in `runs/runs.rst` and the sign-off
command's recorded figures in `runs/signoff.csv`. The macro's Liberty is typical only, so
every figure that rests on it is an estimate.

## What is open

- Routing: the repair round's router leaves one marker, an M4 spacing between `net25348` and
  the keep-out's west edge. The global router took the net down M5 in a gcell column that
  straddles the edge, and the detour round the keep-out keeps such a guide when less than
  half of it lies inside. The marker pass now cuts every guide of such a net that reaches
  into the keep-out, 0.1 um clear of its edge, which cleared the marker in one pass on
  signoff-5's database (repair-7); no whole run has it yet. The route stage itself ends at
  zero markers.
- Setup: -18.5 ps at SS in func on 33 endpoints, from `u_alignment_shifter.header_valid[3]`
  into the flit assembler's ring. The ring's capture clock comes through its clock gate on
  the undelayed tree, 54 ps before the launch on the register tree, which the tree stage
  delays so that the macros lead. The repair round met setup by 2.8 ps on its own figures
  and read -18.5 ps once its router had drawn 1,782 nets again.
- The clock tree misses the plan's skew and insertion aims (177.6 ps and 443.0 ps at SS).
  Every macro clock pin leads by 63.8 ps or more at FF.
- The sector rate reads 0.998 against 1.0 after four attempts; the fourth reached 1.000 on
  three of four seeds and is described in the implementation plan.
- The credit-return ECO on signoff-5's database (eco-3) runs to its end: 73 pins moved, no
  clock cell or tree net changed, 8 cells added and none moved, both new budgets met. Its
  sign-off ends SIGNOFF OPEN (27 passed) with the base's open items: setup -8.6 ps at SS on
  10 endpoints of the same path family, the base's one router marker, and the sector rate.
  Both revisions' text views are committed (`views/base`, `views/eco`), and release 1.0 has not been made, since neither
  revision ends SIGNOFF PASS.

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
| `make signoff` | every stage at full effort to GDS and the views, then `signoff run --record` and the project's own checks; `THREADS=8` for signoff-5 |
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
