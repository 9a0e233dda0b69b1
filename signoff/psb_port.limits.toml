# Dolphin-PSB port partition: the specification's limits
kind = "block"
kit = "asap7"

# Twice the partition's estimate of 25,000 cells
cells = 50000

# The partition's share of the static drop, 0.5% at the workload's power (see the top level)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at one access per cycle, since the macros have no power views
[power.macro_mw]
fakeram_256x64 = 1.4
fakeram7_256x34 = 0.9
fakeram7_64x28 = 0.5

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the frozen RTL: 52% utilization, 1.4 to 1 or the SRAM column's height
[[goal]]
figure = "die_area_um2"
max = 22300
