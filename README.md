# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off**. The frozen RTL has made a second full pass, and `make signoff`
has run whole in one invocation on it (signoff-2): every stage to a routed GDS, then every
check of the sign-off command and the project's own checks. Function, logic, equivalence,
crossings, placement, grid, power and the constraint checks pass, hold passes in both modes
at every corner, and setup misses by 1.5 ps on 3 endpoints. IR drop (2.56% on VDD), slew
(303 pins at SS), clock-pin slew, routing, DRC and LVS fail, the last three from 2,140
routing markers that the router leaves after iteration 7 in one hot spot south-west of the
keep-out.

The RTL and the outline are frozen at commit 7d8ce41. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

<img src="runs/final.png" width="420" alt="Routed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

| Target | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps | WNS +34.8 ps, TNS 0 | place-5 |
| Core clock at SS and FF after the clock tree | setup and hold met | setup +3.6 ps, hold +9.8 ps (placement estimate) | cts-5 |
| Core clock at SS and FF after global routing | setup and hold met | setup +0.8 ps, hold +11.2 ps (global-route estimate) | grt-4 |
| Clock tree, `clk` at SS | under 40 ps skew, under 300 ps insertion | 63.1 ps skew, 362.4 ps insertion (43.0 ps skew at FF), placement estimate | cts-5 |
| Macro clock offset at FF | at least 45 ps at every macro clock pin | 42.7 ps at the least (the two north-west pairs), placement estimate | cts-5 |
| Global routing | no overflow | 0, and 0 in every channel and in the band north of the keep-out | grt-4 |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.998 (0.996 to 0.999 over seeds 1 to 4) | bench `+test=workload`, commit 7d8ce41 |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate` |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.0 | bench `+test=backlog` |
| Latency, header at an empty queue | at most 10 cycles | 10, bursts of first headers and the pipeline model's read included | bench `+test=workload`, `+test=flit_boundary` |
| Cells | about 50,000 planned, 100,000 ceiling | 83,017 synthesized | place-5 |
| Utilization of the placed scan netlist | 46% | 45.4% | place-5 |
| Outline | about 1.3:1, wide east-west | 214.542 x 164.160 um core (1.307), fixed at RTL freeze | place-5 |
| SLVT share | at most 25% of cells | 10.6% | place-5 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants, commit 7d8ce41 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff coverage, commit 7d8ce41 |
| Protocol models | no error, 10-cycle bound | all four runs pass | `make model`, commit 7d8ce41 |
| Four-state simulation | no unknown output after reset | every output known from the first cycle after reset release | `make xcheck` in signoff-2, synthesized netlist |
| Scan shift | every chain shifts | 16 of 16 chains of the final netlist, all 13,274 scan flops | `make scan-sim` in signoff-2 |
| Detailed routing | no markers | 2,140 markers after iteration 7, where the router now stops | route-3 |
| Clock tree on the routed database | under 40 ps skew, under 300 ps insertion at SS; macro lead at least 45 ps at FF | 74.7 ps skew, 381.8 ps insertion (69.9 ps skew at FF); 11 macro clock pins lead by 34.0 to 43.5 ps at FF | `scripts/clock_report.tcl` in signoff-2 |
| Setup and hold on extracted parasitics, both modes, SS, TT and FF | met | setup -1.5 ps at SS in func (3 endpoints, TNS -3.4 ps); hold met everywhere; shift met | signoff-2 |
| Power on the workload at SS | reported | 80.7 mW (an estimate: typical-only macro model) | signoff-2 |
| Static IR drop, 1.5 mW per macro | at most 2% per rail | VDD 2.56% at `u_data_buffer.u_sram_2`, VSS under 2% | signoff-2 |
| Slew | Liberty's limits, 60 ps at clock pins at TT | 303 pins over 320 ps at SS, 55 at TT and FF; 12 clock pins at up to 88.6 ps at TT | signoff-2 |
| DRC, LVS | clean | 226 deck markers in 75 of 374 windows, 143 of them on the grid's stacked-via pads (M6.W.2); 127 shorts | signoff-2 |
| Gate-level simulation, equivalence, RTL match, crossings | pass | pass | signoff-2 |

The run records are in `runs/`, with the table of runs in `runs/runs.rst` and the sign-off
command's recorded figures in `runs/signoff.csv`. The macro's Liberty is typical only, so
every figure that rests on it is an estimate.

## What is open

- Routing: the router stops after iteration 7 with 2,140 markers, 2,086 of them at x 80 to
  120 um, y 40 to 80 um among the alignment shifter's multiplexers (route-3). The band
  blockage added under the keep-out moved the hot spot west rather than clearing it, with
  no global-route overflow either time. A lower placement density target for the whole
  block is the next change; DRC shorts and LVS follow from these markers.
- DRC: 143 of the 226 deck markers are M6.W.2 on the 1.536 um tall M6 pads of the power
  grid's stacked vias from M5 to M8, all over the die; their arrays need at most five rows.
- Setup misses by 1.5 ps on 3 endpoints. The repair stage on the routed database
  (`make route-repair`) found and fixed it together with the slew and clock-pin misses, but
  its router then redid the whole design, so it is not in the chain to the final database
  (repair-1).
- Slew: 303 pins over the limit at SS; 12 register clock pins at the keep-out's south-west
  corner at up to 88.6 ps at TT, on a leaf net from the keep-out's east side.
- IR drop on VDD is 2.56% against 2%, down from 6.73%.
- The clock tree misses the plan's skew and insertion aims: 74.7 ps and 381.8 ps at SS on the
  routed wires. 11 macro clock pins lead by only 34.0 to 43.5 ps at FF against 45, though
  sign-off finds no hold miss at any macro input; the two north-west pairs are already on
  the earliest tap there is.
- Global routing took 75 minutes, most of it hold repair with an incremental route after
  every buffer (grt-4).
- The sector rate reads 0.998 against 1.0. The misses are traced by cause in the
  implementation plan; a change that splits a group across two slots reached 0.999 at the
  cost of 7 ps in the grant loop and was not taken.
- One mutant survives the sign-off command (`item_sector[1]` held at 0 in the grant stage,
  29 of 30 caught). It changes a beat slot only for a beat of flit sector 7 that starts at
  window slot 8 to 11, so no port shows it. The bench's own build checks on every run that
  this state is never reached (`flit_packer_checked_tb`, in `make bench-runs` and CI), and
  `make bench-bad` shows the check failing on a forced beat. The sign-off bench may not look
  inside the design, so the check does not count as a kill there, and no proof was run.
- The hand-off views have not been written from this pass's database.

`signoff/pending` lists each miss with its figure or cause.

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
| `make signoff` | every stage at full effort to GDS, then `signoff run --record` and the project's own checks; `THREADS=12` was used for the recorded runs |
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
`clock-report-test`, `scan-sim-bad`, `xcheck-bad`, `bench-bad`).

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
