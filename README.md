# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off**, and no layout of the current RTL has been finished. The
grant stage and ingress changed after the last layout, to mend two defects of the RTL that
signoff-9 and eco-4 were built from: with unequal weights the backlogged grant rate fell to
1.4 headers a cycle, and a first header behind a burst into an idle stream showed in cycle 11.
The design review of the change found that a partial sector was closed a cycle late, which
also put a first header at 11 cycles, and the close test now waits for the sectors ahead to
drain. The current RTL (commit 567fd0d) passes every testbench run, the mutants and coverage
of the sign-off command, and CI; the workload run reads 1.000 sectors a cycle on seeds 1 to
8. Its layout (signoff-11) had reached the route stage when this was written, with figures
up to global route close to signoff-9's. The rest of that layout, the sign-off of both levels
and the credit-return ECO on the new base are the next runs, and until they land the
"Current RTL" column below has no routed figure.

The last layout is signoff-9, a whole `make signoff` from an empty build at commit ceef318 of
the RTL at 7d8ce41, with 14 threads (views committed in a6e707c). Its sign-off command printed
SIGNOFF OPEN (27 passed; open: goals), with setup and hold met at every corner and mode, the
route stage at zero router markers, and the sector rate (0.998 against 1.0) the only open
item. The credit-return ECO ran on that database (eco-4): no clock cell changed, 3 cells
added and none moved, both new budgets met, and SIGNOFF OPEN (29 passed; open: goals).
Release 1.0 handed over both revisions of that RTL, with their views in `views/base` and
`views/eco` and the record in `runs/release-1.0.rst`. Those views are not of the current RTL.

The outline is frozen at commit 7d8ce41. An RTL change needs a reason from a report, a review
or a failing test, named in its commit.

<img src="runs/final.png" width="420" alt="Routed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

The current RTL's figures come from the sign-off command's runs of the testbench in CI at
commit 567fd0d, and from signoff-11, a whole `make signoff` at that commit that had reached
the route stage when this was written. The placement trial place-9 ran the RTL at cfb27cb. The columns of the RTL at
7d8ce41 come from signoff-9 and eco-4 unless a cell names another run. signoff-9's stages
ran at commit ceef318 and its sign-off command at a6e707c. eco-4's stages ran at ceef318 on
signoff-9's database and its sign-off command at 6ce86bf.

| Target | Goal | Current RTL | Base, RTL 7d8ce41 | ECO, RTL 7d8ce41 |
|---|---|---|---|---|
| Core clock at SS, placed | 1,176 ps | WNS +17.9 ps, TNS 0 (signoff-11, still running) | WNS +9.9 ps, TNS 0 | base database |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +1.9 ps, hold +8.9 ps (placement estimate, signoff-11) | setup +1.0 ps, hold +9.7 ps (placement estimate) | tree frozen |
| Global routing at the realistic reductions | no overflow | 3,650 after repair (921 s at 11 threads, signoff-11) | 3,926 after repair (1,191 s at 14 threads) | incremental route only |
| Core clock at the global-route estimate | setup and hold met | setup -63.7 ps, hold -3.6 ps (signoff-11) | setup -61.0 ps, hold -23.9 ps | not run |
| Detailed routing | no markers | not run | 0 at iteration 10 of the route stage (3,025 s), every keep-out guide cut clear of the edge | 35 after the pin move, 0 after the repair round |
| Repair round on the routed database | reroutes only the nets it changes or crosses, no markers | not run | 2,118 nets, setup -15.8 ps before and +9.1 ps after, 0 markers after one marker pass; then the hold stage, 1 buffer in 2 nets | 42 nets, 3 slew buffers, 0 markers |
| Setup and hold on extracted parasitics, both modes, SS, TT and FF | met | not run | setup +9.1 ps at SS, hold +4.2 ps at FF | setup +1.5 ps at SS, hold +5.1 ps at FF |
| Sector output budget at SS, hold at FF | 470 ps (base), 560 ps (ECO) | not run | setup +455.5 ps, hold +25.5 ps | setup +365.5 ps, hold +25.5 ps |
| Credit-return input budget at SS, hold at FF | 530 ps on the north edge (base), 640 ps on the east edge (ECO) | not run | setup +398.0 ps, hold +12.8 ps | setup +261.1 ps, hold +17.0 ps |
| Port skew, `clk` | 5% of the period (58.8 ps) | not run | 54.1 ps | 54.1 ps |
| Clock tree, `clk` | under 170 ps skew and 440 ps insertion at SS, restated from the plan's 40 ps and 300 ps | not run | 158.0 ps skew, 427.2 ps insertion at SS (123.5 ps and 308.2 ps at FF) | tree frozen, report not run |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | not run | 60.0 ps or more | tree frozen, report not run |
| Clock cells changed by the ECO | none | | | 0 of 1,594 clock cells, 0 of 1,596 tree nets |
| Cells added and moved by the ECO | under 3% of the base's (3,160) | | | 3 added, 0 moved |
| Slew | Liberty's limits, 60 ps at clock pins at TT | not run | met at every pin and corner | met at every pin and corner |
| Static IR drop, 1.5 mW per macro | at most 2% per rail | not run | VDD 1.04%, VSS 1.16% | VDD 1.04%, VSS 1.16% |
| DRC, LVS | clean | not run | DRC 0 markers in the windows drawn (rules that stock blocks break not judged); LVS clean | the same |
| Power on the workload at SS | reported | not run | 82.1 mW (an estimate: typical-only macro model) | 82.1 mW (an estimate) |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 1.000 on seeds 1 to 8, fill 0.886 to 0.893 (bench, not yet in a sign-off run) | **0.998**, after four attempts; 0.996 to 0.999 over seeds 1 to 4 | **0.998** |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | 2.000 | 2.000 |
| Headers granted, all queues backlogged | at least 4.0 a cycle, at any weights | 4.000 at equal weights and with weight 15 at class 0 | 4.0 at equal weights; 1.343 with weight 15 at class 0 in the current bench | 4.0 |
| Latency, header at an empty queue | at most 10 cycles | 10, and 10 over the first-header bursts (20 directed, 600 random, three review bursts) | 10; 11 over the first-header bursts in the current bench | 10 |
| Cells | about 83,000 planned (by unit in the implementation plan), 100,000 ceiling | 83,271 synthesized; 83,787 placed, with 5,737 taps beside them | 83,017 synthesized; 99,604 in the final netlist, with 5,737 taps beside them | 99,607 in the final netlist |
| Utilization of the placed scan netlist | 46% | 45.7% | 45.7% | base database |
| Outline | about 1.3:1, wide east-west, at most 36,874 um2 | unchanged | 214.542 x 164.160 um core, 218.862 x 168.480 um die (36,874 um2), fixed at RTL freeze | unchanged |
| SLVT share | at most 25% of cells | 10.7% synthesized, 5.9% placed (`make vt-mix`); the final database is not built | 10.6% of the synthesized cells; the final database was not counted | not counted |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 with 1 proved equivalent, 20 of 20; both survivors' states are checked unreachable on every bench run | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% lines (1,010), 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches |
| Gate-level simulation, equivalence, RTL match, crossings | pass | not run | pass | pass |
| Protocol models | no error, 10-cycle bound | all four runs pass, with the closing check allowing a close under write backlog only in a cycle that grants a first header without data (specification, Packing rules); every fault run ends with its error | all four runs pass (`make model`, commit 7d8ce41) | same RTL |
| Four-state simulation | no unknown output after reset | every output known from the first cycle after reset release (place-9) | every output known from the first cycle after reset release | same synthesized netlist, not run |
| Scan shift | every chain shifts | 16 of 16 chains, all 13,286 scan flops of the placed database (place-9) | 16 of 16 chains, all 13,274 scan flops | not run |
| Time from an empty build | `make signoff` within five hours at the pinned thread count | not run | **18,742 s (5.2 hours)** at 14 threads on an idle machine, signoff-10 at commit 6ce86bf, with the same results | `make eco views-eco` 7,518 s, its sign-off command 3,280 s alone |

The run records are in `runs/`, with the table of runs in `runs/runs.rst` and the sign-off
command's recorded figures in `runs/signoff.csv`. The macro's Liberty is typical only, so
every figure that rests on it is an estimate.

## What is open

- The current RTL has no finished layout yet; signoff-11 had reached the route stage. The
  rest of its base layout, the sign-off of both levels and the credit-return ECO on the new
  base, with the ECO's clock-tree comparison and cell count, are the next runs. The SLVT share of each final database is counted by `make vt-mix` and
  `make vt-mix-eco` in those runs. Until then the views in `views/` are of the RTL at 7d8ce41.
- The sector rate reads 1.000 on seeds 1 to 8 in the bench, but no sign-off run of the
  current RTL has recorded it, so its pending rows stay with the last sign-off's 0.998.
- Under write backlog the close rule must also close a sector behind two reads at empty
  queues granted together (design review, R3-11). No directed test makes that case, the
  bench's closing check would fail on it, and the pipeline model has one class of first
  headers, so it covers only one such header a cycle.
- The derivation of the first-header bound (specification, First headers) does not count a
  gap after its fourth cycle or the nulls that close a first header's sector. The testbench's
  first-header bursts check those cases, with no header over 10 cycles.
- A backlogged class can be starved by other classes that each keep one write in flight,
  since every such write is a first header and new queues rank first (design review, R3-6).
  No change was made for it.
- The clock tree of `clk` misses the plan's first aims of 40 ps of skew and 300 ps of
  insertion at SS (158.0 ps and 427.2 ps in signoff-9). The aims are restated as 170 ps and
  440 ps with their reason, and every macro clock pin leads by 60.0 ps or more at FF.
- `make signoff` takes longer than the five hours asked. signoff-10 ran it at 14 threads on
  an otherwise idle machine in 18,742 s (5.2 hours), with the same results as signoff-9. The
  router's whole-block passes for a few nets in the repair round and the hold stage (1,129 s
  for 5 nets and 711 s for 2) are the first place to cut.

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
| `make route`, `make route-repair`, `make hold-fix`, `make finish` | detailed routing; repair of slew, clock-pin slew, setup and hold on the extracted wires, and a new route of the nets it changed; the last hold misses repaired the same way; fill, final reports, netlist, parasitics, GDS and picture |
| `make eco`, `make views-eco` | the credit-return ECO on the base's final database, in `build/flow_eco/`: pins moved, moved nets buffered and routed, the repair round with the clock tree frozen, fill, GDS; its hand-off views |
| `make signoff-eco` | the ECO after the base, then `signoff run signoff/flit_packer_eco.toml` and the ECO's own checks |
| `make clock-compare`, `make eco-cell-count` | every clock cell and tree net of the ECO against the base; the cells the ECO added and moved against 3% of the base's |
| `make signoff` | every stage at full effort to GDS and the views, then `signoff run --record` and the project's own checks; `THREADS=14` for signoff-9 |
| `make views` | the hand-off views of the routed block: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, GDS |
| `make views-update`, `make views-eco-update` | copy the text views into `views/base` and `views/eco`, which sign-off holds equal to each rebuild |
| `make floorplan-check` | holds the placed database to the floorplan and scan targets |
| `make clock-report` | skew and insertion delay at SS and FF, and the early tap at every macro clock pin |
| `make vt-mix`, `make vt-mix-eco` | the share of SLVT among the standard cells of the final database (or of `VT_DB`) and of the ECO's, against the SLVT share target, with macros, taps and fill left out |
| `make scan-sim` | a shift simulation through all 16 scan chains of the final (else the placed) database |
| `make xcheck` | the four-state Icarus simulation of the synthesized netlist |
| `make bench-runs` | every testbench run, outside `signoff`, with the grant stage check of `flit_packer_checked_tb` |
| `make model` | the Murphi models of the stream protocol and the grant pipeline |

`make ci` runs `signoff run signoff/flit_packer.toml --only lock,design,bench,mutants,coverage`,
then `make bench-runs bench-bad`, then `make ci-flow`, then
`signoff run signoff/flit_packer.toml --early build/flow/3_2_place.odb`.
Each own check has a bad-input target that must fail (`floorplan-check-test`,
`clock-report-test`, `clock-compare-test`, `eco-cell-count-test`, `vt-mix-test`,
`scan-sim-bad`, `xcheck-bad`, `bench-bad`).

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
