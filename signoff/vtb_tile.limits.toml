# vtb_tile: one of eight identical tiles, signed off as a hardened partition

kind = "block"
kit = "asap7"

# Twice the tile's estimate of 28,000 cells
cells = 56000

# 3% per rail at 1.25 times workload power is 2.4% at workload power, of which the tile takes 0.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

# Core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

# The tile pin receives its pair's 281.25 MHz phase clock in test modes, scan_enable among them
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture", "scan_enable"]
period_ns = 3.5552
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture", "scan_enable"]
period_ns = 3.5552
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 78.624 x 192.240 um, the tile at 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15115
