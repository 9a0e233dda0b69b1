# Dolphin-PSB top level: the specification's limits
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 18,000 cells
cells = 36000

# The specification allows 3% static drop at 1.25 times peak-workload power, which is
# 2.4% at the workload's own power. The top takes 1.9% of it and each partition 0.5%.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Link-layer interface
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CXL.io pass-through bus
[[timing.port]]
name = ["iopass*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Other ports in functional mode get the link-layer budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload, all eight ports busy in both directions
[[goal]]
figure = "bench_port_gbps"
min = 25.6

# Outline at the frozen RTL: two columns of four partitions, channels of at most 10 um, the spine
[[goal]]
figure = "die_area_um2"
max = 271000
