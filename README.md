# flit_packer

`flit_packer` is the transmit flit packer of one UALink-class scale-up port. It takes
transaction-layer headers and write data from the accelerator's fabric, keeps them in eight
class queues, and packs them into 64-byte sectors, ten to a 640-byte flit, for the data link
layer: one sector a cycle at 850 MHz. It is implemented flat on ASAP7, with 16
`fakeregfile_128x64` macros (eight header queues and an eight-macro write-data buffer).

The design is **not signed off**. The RTL and testbench pass at full size, and the flow runs to
a placed, scan-inserted database on the designed floorplan, but placed timing misses the
clock by far (see below). The clock tree, routing and sign-off runs have not been started.

<img src="runs/place.png" width="420" alt="Placed flit_packer: header-queue macros along the north edge, data-buffer macros along the south edge, the keep-out east of centre">

## Targets and measured results

| Target (specification) | Goal | Measured | From |
|---|---|---|---|
| Core clock at SS, placed | 1,176 ps, WNS no worse than -59 ps at placement | WNS -983 ps, TNS -1,866 ns | place-1, RTL of commit fe93f5b |
| Sector rate, backlogged mixed traffic | at least 1.0 a cycle | 0.993 | bench `+test=workload`, commit 2535ba8 |
| Header acceptance, header-only traffic | at least 2.0 a cycle | 2.000 | bench `+test=header_rate`, commit 2535ba8 |
| Headers granted, all queues backlogged | at least 4.0 a cycle | 4.014 | bench `+test=backlog`, commit 2535ba8 |
| Latency, header at an empty queue | at most 10 cycles | 8 (7 for a read one edge behind two new writes) | bench `+test=workload`, commit 2535ba8 |
| Cells | about 50,000 planned, 100,000 ceiling | 91,892 synthesized, 100,972 placed with taps and repair | synth-1, place-1 |
| Utilization of the placed scan netlist | 46% | 46.5% | place-1 |
| Outline | about 1.3:1, wide east-west | 219.9 x 168.5 um core (1.305) | place-1 |
| SLVT share | at most 25% of cells | 11.4% | synth-1 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants, commit 2535ba8 |
| Setup and hold at SS and FF, IR drop, DRC, LVS | sign-off | not run | |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## What is open

- Placed timing: the worst path runs through 97 cells of the grant loop, against about 45
  gate levels that fit the clock. The next step is to restructure the grant arbiter
  (eligibility precomputed a cycle early, a one-hot space check) before the clock tree and
  routing are started.
- The four-state Icarus simulation (`make xcheck`) does not build: Icarus 13 rejects
  constructs in the core RTL.
- The sector rate reads 0.993 against 1.0. Each deficit round ends with cycles that grant
  one header, and no data group can follow a two-beat group in the next cycle. Write-only
  traffic fills 84% of the sector bytes, because most groups under write backlog carry one
  write.
- Six mutants survive in the grant arbiter (stall-path sector bits, rotation details, the
  space check) and wait for better tests.
- The placement figures above come from the RTL of commit fe93f5b, before the grant
  arbiter went back to a nine-position scan.

`signoff/pending` lists each miss with its figure or cause.

## Building

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off; all are installed on the project's
machines. `make model` also needs Debian's `rumur`, which `make model-tools` installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the flow through placement, the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitch, detailed placement, in `build/flow/` |
| `make floorplan-check` | holds the placed database to the floorplan and scan targets |
| `make bench-runs` | every testbench run, outside `signoff` |
| `make xcheck` | the four-state Icarus simulation |
| `make model` | the Murphi models of the stream protocol and the grant pipeline |

`make ci` runs `signoff run signoff/flit_packer.toml --only lock,design,bench,mutants`, then
`make ci-flow`, then `signoff run signoff/flit_packer.toml --early build/flow/6_place.odb`.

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
