# Port partition: implementation settings. The specification's limits are in the included file.
include = "signoff/psb_port.limits.toml"
design = "designs/psb_port.json"
patience = 3

[files]
synth = "build/psb_port/synth/synth.v"
def = "build/psb_port/final.def"
gds = "build/psb_port/final.gds"

# Power from the sustained phase of the workload run alone: the bench prints the window's
# start and end, and the 1.9 us of setup and ramp before it would dilute the activity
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
reason = "read data and error loaded with the core's ack, never while the core is in reset, and held while ack is high and through a core reset; the ring side reads them on the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.pool_rsv", "u_ring_node.pool_shared", "u_ring_node.track_rsv_req", "u_ring_node.track_rsv_rwd", "u_ring_node.hostmap"]
reason = "configuration written only while the port is disabled and copied by the core only on the ENABLE write, which arrives through the synchronized req"

# Own checks, each seen to fail on a planted input at a release. These five read only the
# partition's final layout, views and netlist, which make signoff builds before either level's
# sign-off runs, so they sit at the cheaper level; their outputs are written afresh in each copy.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/faults/cut_scan_chain.py build/psb_port/views/psb_port.v"
command = "make as-built-scan-psb_port"
says = "scan shift psb_port: FAIL"
needs = ["build/psb_port/views/psb_port.v"]
release = true

[[fault]]
name = "reset_output_floating"
build = "python3 tests/cases/faults/float_output.py build/psb_port/views/psb_port.v link_tx_active"
command = "make as-built-reset-psb_port"
says = "unknown: link_tx_active"
needs = ["build/psb_port/views/psb_port.v"]
release = true

[[fault]]
name = "flat_slow_parasitics"
build = "python3 tests/cases/faults/scale_parasitics.py build/psb_port/views/psb_port_SS.spef 10"
command = "make as-built-flat-psb_port"
says = "flat timing psb_port func: FAIL"
needs = ["build/psb_port/views/psb_port.v", "build/psb_port/views/psb_port_SS.spef", "build/psb_port/views/psb_port_FF.spef"]
release = true

# The clock tree's slew limit lowered from 60 to 40 ps, under the worst pin at both corners
[[fault]]
name = "targets_clock_slew"
build = "sed -i 's/set_max_transition 60 -clock_path/set_max_transition 40 -clock_path/' constraints/psb_port.sdc && grep -q 'set_max_transition 40 -clock_path' constraints/psb_port.sdc"
command = "make as-built-targets-psb_port"
says = "targets psb_port func: FAIL"
needs = ["build/psb_port/final.odb", "build/psb_port/views/psb_port.v", "build/psb_port/views/psb_port_SS.spef", "build/psb_port/views/psb_port_FF.spef"]
release = true

# The placement's DEF with link_rx_valid moved to the spine edge, as in CI
[[fault]]
name = "floorplan_pin_moved"
build = "python3 scripts/move_pin.py build/psb_port/5_place.def link_rx_valid east build/psb_port/moved.def && mv build/psb_port/moved.def build/psb_port/5_place.def"
command = "CHECK_DEF=build/psb_port/5_place.def make as-built-check-floorplan-psb_port"
says = "link_rx_valid on M4, not the west edge"
needs = ["build/psb_port/5_place.def"]
release = true

# One REVISION bit on its other tie cell, as a wrong metal step would leave it (REVISION 0x12)
[[fault]]
name = "revision_tie_swapped"
build = "sed -i 's/.VALUE (REVISION\\[bit_index\\])/.VALUE (REVISION[bit_index] ^ (bit_index == 4))/' rtl/psb_ring_node.sv && grep -q 'bit_index == 4' rtl/psb_ring_node.sv"
fails = "bench"
