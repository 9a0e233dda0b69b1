# Port partition with REVISION stepped from 1 to 2 in metal alone, a rehearsal on the release 1.2
# partition that is not part of the release. The specification's limits are the same locked file's.
include = "signoff/psb_port.limits.toml"
design = "designs/psb_port_metal.json"
patience = 3

[files]
synth = "build/psb_port_metal/synth/synth.v"
def = "build/psb_port_metal/final.def"
gds = "build/psb_port_metal/final.gds"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/psb_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psb_port_shift.sdc"]

# Partition budgets, derived in the specification ("Partition budgets")
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Crossings between clk and ring_clk, all in the ring node and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_ring_node.ack", "u_ring_node.req", "u_ring_node.core_in_reset"]
reason = "req and ack of the four-phase handshake, the core's ENABLE and its reset state, each a level from one flop into a two-flop psb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.held_wdata", "u_ring_node.held_write"]
reason = "request fields loaded before req rises and held until ack has fallen; the core reads them on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_rdata", "u_ring_node.hold_error"]
reason = "read data and error loaded with ack and held while ack is high; the ring side reads them on the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.pool_rsv", "u_ring_node.pool_shared", "u_ring_node.track_rsv_req", "u_ring_node.track_rsv_rwd", "u_ring_node.hostmap"]
reason = "configuration written only while the port is disabled and copied by the core only on the ENABLE write, which arrives through the synchronized req"

# Only wires move: every cell, the fill too, stays where the release 1.2 partition has it
[frozen]
start = "build/psb_port_eco/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
