include = ["signoff/flit_packer_eco.limits.toml", "signoff/flit_packer.limits.toml"]
design = "design.json"

# The ECO's folder and the base's, which -D flow=FOLDER and -D base=FOLDER move
[vars]
flow = "build/flow_eco"
base = "build/flow"

[files]
synth = "$base/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flit_packer.func.sdc", "constraints/flit_packer_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flit_packer.shift.sdc"]

# FROZEN
# Placement is not kept, since the ECO may move the cells that it resizes and the
# project's own count holds the cells added and moved under 3%.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["credit_return*", "credit_ready"]
reason = "credit_return and credit_ready are the ports that the ECO moves from the north edge to the east edge's northern quarter; every other pin stays where the base put it"

# HAND-OFF VIEWS
# The committed text views, copied by make views-eco-update, equal those of each rebuild.
[[rebuilt]]
committed = "views/eco/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "$flow/views/*.sdc"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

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
