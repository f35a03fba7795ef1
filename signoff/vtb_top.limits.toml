# vtb_top: dispatcher, register port, staging and scan clocking around eight vtb_tile partitions

kind = "block"
kit = "asap7"

# Twice the top's own estimate of 16,000 cells
cells = 32000

# 3% per rail at 1.25 times workload power is 2.4% at workload power, of which the top takes 1.9%
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each staging macro draws 2.5 mW at full rate
[power.macro_mw]
fakeregfile_128x64 = 2.5

[timing]

# Core clock, 1.125 GHz, in every mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "shift", "capture", "scan_enable"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

# Register port clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist", "shift", "capture", "scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Four shift and capture phases divided from clk, one core period apart; scan_enable times the scan enables on them
[[timing.clock]]
name = ["scan_clk_*"]
modes = ["shift", "capture", "scan_enable"]
period_ns = 3.5552
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture", "scan_enable"]
period_ns = 3.5552
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

# North edge: load and store ports, the cache sits nearby
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func", "mbist", "shift", "capture", "scan_enable"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# South edge: register write and read
[[timing.port]]
name = ["vrf_*"]
modes = ["func", "mbist", "shift", "capture", "scan_enable"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# West edge: decoded-operation descriptors
[[timing.port]]
name = ["op_*"]
modes = ["func", "mbist", "shift", "capture", "scan_enable"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# West edge: register port, timed against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# West edge: register port and test pins in test modes, against the test clock
[[timing.port]]
name = ["reg_*", "scan_*", "test_*"]
modes = ["shift", "capture", "scan_enable"]
input_pct = [0, 40]
output_pct = [0, 40]

# West edge: test pins in functional modes
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port: a mid-size driver and a short wire to the neighbouring unit
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency from the bench's workload run (eight-field byte records, streaming)
[[goal]]
figure = "bench_load_bytes_per_cycle"
min = 250

[[goal]]
figure = "bench_store_bytes_per_cycle"
min = 250

[[goal]]
figure = "bench_load_latency_cycles"
max = 8

# Outline at RTL freeze: 703.296 x 254.880 um, eight tiles in one row with the strip above
[[goal]]
figure = "die_area_um2"
max = 179257
