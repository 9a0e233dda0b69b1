# Top level: implementation settings. The specification's limits are in the included file.
include = ["signoff/dolphin_psb.limits.toml", "flow/dolphin_psb/bumps.toml"]
design = "designs/dolphin_psb.json"
patience = 4

[files]
synth = "build/dolphin_psb/synth/synth.v"
def = "build/dolphin_psb/final.def"
gds = "build/dolphin_psb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dolphin_psb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dolphin_psb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "psb_port"
lef = "build/psb_port/views/psb_port.lef"
gds = "build/psb_port/final.gds"
lib = { slow = "build/psb_port/views/psb_port_SS.lib", typical = "build/psb_port/views/psb_port_TT.lib", fast = "build/psb_port/views/psb_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Asynchronous inputs of the top
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "outside pin, through a two-flop psb_sync before its edge detector"
