# Port partition after the release 1.2 ECO: the 1.1 routed database with the configuration check,
# REVISION and the spare cells. The specification's limits are the same locked file's.
include = ["signoff/psb_port.limits.toml", "signoff/psb_port_eco_$mutants.toml"]
design = "designs/psb_port_eco.json"
patience = 3

# Mutant scope: "all" modules, or "change" for the modules of the release 1.2 change alone
[vars]
mutants = "all"

[files]
synth = "build/psb_port_eco/synth/synth.v"
def = "build/psb_port_eco/final.def"
gds = "build/psb_port_eco/final.gds"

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

# The ECO starts on the routed and filled 1.1 partition
[frozen]
start = "build/psb_port/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
# Taken out: the gates of the old cones, which drive nothing once the changed registers' data
# inputs move to the copied cones (the 225 names that the round's reports/eco_changes.txt lists
# as swept). Added to the clock tree's leaves: the two new registers, CONFIG_REFUSED and the write
# data bit that clears it, both scanned, and the spare flops, whose clock pins are tied low. The
# fill is taken out and placed again, which the check does not count as a change.
except = [
    "u_regs.config_refused$_SDFFE_PP0P_", "u_ring_node.held_wdata[2]$_SDFFE_PP0P_", "spare_*",
    "_40504_", "_39763_", "_39783_", "_39785_", "_39787_", "_39789_", "_39791_", "_39793_", "_39795_", "_39797_",
    "_39799_", "_39801_", "_39765_", "_39803_", "_39804_", "_39806_", "_39807_", "_39809_", "_39811_", "_39813_",
    "_39815_", "_39817_", "_39819_", "_39767_", "_39821_", "_39823_", "_39769_", "_39771_", "_39773_", "_39775_",
    "_39777_", "_39779_", "_39781_", "_40026_", "_40027_", "_40028_", "_40029_", "_40031_", "_40033_", "_40035_",
    "_40037_", "_40039_", "_39833_", "_39834_", "_39835_", "_39837_", "_39838_", "_39839_", "_39824_", "_39826_",
    "_39828_", "_39830_", "_39831_", "_39832_", "_35974_", "_35994_", "_35996_", "_35998_", "_36000_", "_36002_",
    "_36004_", "_36006_", "_36008_", "_36010_", "_36012_", "_35976_", "_36014_", "_36016_", "_36018_", "_36020_",
    "_36022_", "_36024_", "_36026_", "_36028_", "_36030_", "_36032_", "_35978_", "_36034_", "_36036_", "_36038_",
    "_36040_", "_36042_", "_36044_", "_36046_", "_36048_", "_36050_", "_36052_", "_35980_", "_36054_", "_36056_",
    "_36058_", "_36060_", "_36062_", "_36064_", "_36066_", "_36068_", "_35982_", "_35984_", "_35986_", "_35988_",
    "_35990_", "_35992_", "_30054_", "_29955_", "_29962_", "_29969_", "_29976_", "_29983_", "_29990_", "_29997_",
    "_30004_", "_40503_", "_39762_", "_39782_", "_39784_", "_39786_", "_39788_", "_39790_", "_39792_", "_39794_",
    "_39796_", "_39798_", "_39800_", "_39764_", "_39802_", "_26736_", "_39805_", "_39808_", "_39810_", "_39812_",
    "_39814_", "_39816_", "_39818_", "_39766_", "_39820_", "_39822_", "_39768_", "_39770_", "_39772_", "_39774_",
    "_39776_", "_39778_", "_39780_", "_40030_", "_40032_", "_40034_", "_40036_", "_40038_", "_39836_", "_39825_",
    "_39827_", "_39829_", "rebuffer3097", "_35972_", "_35993_", "_35995_", "_35997_", "_35999_", "_36001_", "_36003_",
    "_36005_", "_36007_", "_36009_", "_36011_", "_35975_", "_36013_", "_36015_", "_36017_", "_36019_", "_36021_",
    "_36023_", "_36025_", "_36027_", "_36029_", "_36031_", "_35977_", "_36033_", "_36035_", "_36037_", "_36039_",
    "_36041_", "_36043_", "_36045_", "_36047_", "_36049_", "_36051_", "_35979_", "_36053_", "_36055_", "_36057_",
    "_36059_", "_36061_", "_36063_", "_36065_", "_36067_", "_35981_", "_35983_", "_35985_", "_35987_", "_35989_",
    "rebuffer3176", "_35991_", "_30053_", "_29954_", "_29961_", "_29968_", "_29975_", "_29982_", "_29989_", "_29996_",
    "_30002_", "rebuffer3096", "_35971_", "rebuffer3177", "_35973_", "rebuffer4791", "_29953_", "_29960_", "_29967_", "_29974_",
    "_29981_", "_29988_", "_29995_", "_30001_", "_35970_",
]
reason = "the old cones' gates are swept, and the change's two registers and the spare flops join the clock tree's leaves"

# Goals on the frozen check's figures, set from the change's size
# Added: the 472 cells of the copied cones (the two new registers and REVISION's eight tie pairs
# and gates among them), 520 spare cells in 40 groups of 13, and room for about 100 cells of
# repair on the change's nets (8 were needed)
[[goal]]
figure = "cells_added"
max = 1100

# Removed: only the 225 gates of the old cones, which drive nothing once the changed registers
# take the copied ones
[[goal]]
figure = "cells_removed"
max = 225

# No start cell is resized or moved
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: about 830 nets whose pins changed or that are new (the cones' own and boundary nets,
# the changed data inputs, two scan links, two clock leaves, 40 tie nets and the repair's), and
# the neighbours that the router rips up to reach them, about 530 in the first build (1,357)
[[goal]]
figure = "nets_rerouted"
max = 1500

# Own checks on the ECO'd layout, each seen to fail on a planted input. They run in the release
# 1.2 build folder (make eco-view), whose psb_port and dolphin_psb are the ECO's folders, and the
# faults are planted and read there, whether a copy keeps those links or copies what they name.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/faults/cut_scan_chain.py build/release_1_2/psb_port/views/psb_port.v"
command = "make BUILD=build/release_1_2 as-built-scan-psb_port"
says = "scan shift psb_port: FAIL"
needs = ["build/release_1_2/psb_port/views/psb_port.v"]
release = true

[[fault]]
name = "reset_output_floating"
build = "python3 tests/cases/faults/float_output.py build/release_1_2/psb_port/views/psb_port.v link_tx_active"
command = "make BUILD=build/release_1_2 as-built-reset-psb_port"
says = "unknown: link_tx_active"
needs = ["build/release_1_2/psb_port/views/psb_port.v"]
release = true

[[fault]]
name = "flat_slow_parasitics"
build = "python3 tests/cases/faults/scale_parasitics.py build/release_1_2/psb_port/views/psb_port_SS.spef 10"
command = "make BUILD=build/release_1_2 as-built-flat-psb_port"
says = "flat timing psb_port func: FAIL"
needs = ["build/release_1_2/psb_port/views/psb_port.v", "build/release_1_2/psb_port/views/psb_port_SS.spef", "build/release_1_2/psb_port/views/psb_port_FF.spef"]
release = true

# The clock tree's slew limit lowered from 60 to 40 ps, under the worst pin at both corners
[[fault]]
name = "targets_clock_slew"
build = "sed -i 's/set_max_transition 60 -clock_path/set_max_transition 40 -clock_path/' constraints/psb_port.sdc && grep -q 'set_max_transition 40 -clock_path' constraints/psb_port.sdc"
command = "make BUILD=build/release_1_2 as-built-targets-psb_port"
says = "targets psb_port func: FAIL"
needs = ["build/release_1_2/psb_port/final.odb", "build/release_1_2/psb_port/views/psb_port.v", "build/release_1_2/psb_port/views/psb_port_SS.spef", "build/release_1_2/psb_port/views/psb_port_FF.spef"]
release = true

# The ECO'd layout before fill, with link_rx_valid moved to the spine edge. The check holds it to
# the hard halos and to the channels of the 1.1 placement, which no cell new since the 1.1 routed
# start may touch.
[[fault]]
name = "floorplan_pin_moved"
build = "python3 scripts/move_pin.py build/release_1_2/psb_port/9_eco.def link_rx_valid east build/release_1_2/psb_port/moved.def && mv build/release_1_2/psb_port/moved.def build/release_1_2/psb_port/9_eco.def"
command = "CHECK_DEF=build/release_1_2/psb_port/9_eco.def KEEP_OUT_DEF=build/psb_port/5_place.def START_DEF=build/psb_port/final.def make BUILD=build/release_1_2 as-built-check-floorplan-psb_port"
says = "link_rx_valid on M4, not the west edge"
needs = ["build/release_1_2/psb_port/9_eco.def", "build/psb_port/5_place.def", "build/psb_port/final.def"]
release = true

# One REVISION bit on its other tie cell, as a wrong metal step would leave it (REVISION 0x11)
[[fault]]
name = "revision_tie_swapped"
build = "sed -i 's/.VALUE (REVISION\\[bit_index\\])/.VALUE (REVISION[bit_index] ^ (bit_index == 4))/' build/eco_src/rtl/psb_ring_node.sv && grep -q 'bit_index == 4' build/eco_src/rtl/psb_ring_node.sv"
fails = "bench"
