# Stonecrop-FTS, the specification's limits for the level stonecrop_fts
kind = "block"
kit = "asap7"

# planned size: about 50,000 instances
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM is taken at 3 mW for power and static IR drop
[power]
macro_mw.fakeregfile_128x64 = 3.0

# clocks by mode
[[timing.clock]]
name = "clk_eth"
modes = ["eth", "otn"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_otn"
modes = ["eth", "otn"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["eth", "otn"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock, generated ones included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# west port
[[timing.port]]
name = "west_*"
modes = ["eth"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "west_*"
modes = ["otn"]
input_ns = [0.0, 0.550]

# east port
[[timing.port]]
name = "east_*"
modes = ["eth"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "east_*"
modes = ["otn"]
output_ns = [0.0, 0.400]

# ring, half the ring period
[[timing.port]]
name = "ring_*"
modes = ["eth", "otn"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan shift, half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads at the block's edge
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload with all 40 slots assigned
[[goal]]
figure = "bench_throughput_pct"
min = 100

# outline at RTL freeze: 54% starting utilization of the frozen RTL's synthesis, 1.5:1, 238.750 x 159.895 um
[[goal]]
figure = "die_area_um2"
max = 38175
