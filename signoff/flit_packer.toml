include = "signoff/flit_packer.limits.toml"
design = "design.json"

# The flow's folder, which -D flow=FOLDER moves for a run of another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flit_packer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flit_packer.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# HAND-OFF VIEWS
# The committed text views, copied by make views-update, equal those of each rebuild.
[[rebuilt]]
committed = "views/base/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "$flow/views/*.sdc"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the chains exist only in the final netlist"

# CROSSINGS
# Configuration from the ring bank to the core, and counters from the core to the
# ring, each as held data behind a four-phase request and acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_config_crossing.request_reg", "u_ring_stop.u_counter_crossing.acknowledge_reg"]
reason = "ring-domain request and acknowledge into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_config_crossing.acknowledge_reg", "u_ring_stop.u_counter_crossing.request_reg"]
reason = "core-domain acknowledge and request into two-flop synchronizers on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_config_crossing.held_data[*]_reg", "u_ring_stop.u_counter_crossing.held_data[*]_reg"]
reason = "held data, taken only in the cycle after the synchronized request is first seen, while the source holds it until the acknowledge returns"

# The ring keeps the snapshot through a ring reset alone, so it follows the core
# reset through a synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage*"]
to = ["u_ring_stop.u_core_running_sync.*"]
reason = "synchronized core reset into a two-flop synchronizer on ring_clk"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

# In shift mode both resets are held released by case analysis (see the shift
# constraints), so they cross nothing there.
