# Top level after the release 1.2 ECO: the 1.1 routed top with its spare cells, around the ECO'd
# partition. The specification's limits are the same locked file's.
include = ["signoff/dolphin_psb.limits.toml", "flow/dolphin_psb/bumps.toml"]
design = "designs/dolphin_psb_eco.json"
patience = 4

[files]
synth = "build/dolphin_psb/synth/synth.v"
def = "build/dolphin_psb_eco/final.def"
gds = "build/dolphin_psb_eco/final.gds"

# Power from the sustained phase of the workload run alone: the bench prints the window's
# start and end, and the 1.9 us of setup and ramp before it would dilute the activity
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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
lef = "build/psb_port_eco/views/psb_port.lef"
gds = "build/psb_port_eco/final.gds"
lib = { slow = "build/psb_port_eco/views/psb_port_SS.lib", typical = "build/psb_port_eco/views/psb_port_TT.lib", fast = "build/psb_port_eco/views/psb_port_FF.lib" }
report = "build/signoff/psb_port_eco/report.json"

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

# The ECO starts on the routed and filled 1.1 top. Its own logic, placement, pins and outline stay;
# the spare groups are added.
[frozen]
start = "build/dolphin_psb/final.def"
keep = ["logic", "placement", "pins", "outline"]
except = ["spare_*"]
reason = "spare groups (named spare_*) are added in free rows, inputs tied low and outputs open, for later changes in metal"

# Own checks on the ECO'd layouts, each seen to fail on a planted input at a release. They run in
# the release 1.2 build folder (make eco-view). The IR drop at 1.25 times peak power reads the power
# tables of both ECO configurations' runs, and the top's is written by this run, so the check sits
# here; make signoff gives their folder as IR_POWER.
[[fault]]
name = "ir_power_scaled"
build = "sed -i 's/^IR_SCALE ?= 1.25$/IR_SCALE ?= 10/' tools/ir.mk && grep -qx 'IR_SCALE ?= 10' tools/ir.mk"
command = "make BUILD=build/release_1_2 as-built-ir-peak"
says = "% over 3%"
needs = ["build/release_1_2/psb_port/final.odb", "build/release_1_2/dolphin_psb/final.odb"]
release = true

# Memory BIST: it reads the top's final database, so it sits at the top
[[fault]]
name = "mbist_sram_bit_lost"
patch = "tests/cases/faults/sram_bit_lost.patch"
command = "make BUILD=build/release_1_2 as-built-mbist-final"
says = "mbist_fail 1 after the test, expected 0"
needs = ["build/release_1_2/dolphin_psb/final.odb", "build/release_1_2/psb_port/views/psb_port.v"]
release = true
