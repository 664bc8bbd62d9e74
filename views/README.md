# Hand-off views

These files are generated. `make views` writes the base revision's views from its routed
database with `flow/views.tcl`, and `make views-update` copies the text views from
`build/flow/views/` into `base/`. `make views-eco` and `make views-eco-update` do the same for
the ECO revision into `eco/`. The sign-off configurations hold each committed file equal to
the one that the flow rebuilds (Liberty figures within 1%), so a change to the layout shows
up as a failed sign-off item until the views are copied again.

| File | View |
|---|---|
| `flit_packer.lef` | abstract: pins, obstructions on M1 to M7, supply pins on M8 and M9 |
| `flit_packer_ss.lib`, `_tt.lib`, `_ff.lib` | timing model at each corner, each written in a session of its own |
| `flit_packer.func.sdc`, `flit_packer.shift.sdc` | the block's constraints by mode, as the timer resolved them |

The GDS, the netlist and the SPEF are too large to keep here. Their sizes and checksums are
in the run record of each revision (see `runs/runs.rst`), and `make views` rebuilds them.
