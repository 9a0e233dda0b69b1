# Port partition: implementation settings. The specification's limits are in the included file.
include = "signoff/psb_port.limits.toml"
design = "designs/psb_port.json"
patience = 3

[files]
synth = "build/psb_port/synth/synth.v"
def = "build/psb_port/final.def"
gds = "build/psb_port/final.gds"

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
