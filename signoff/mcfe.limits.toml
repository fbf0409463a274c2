# mcfe: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this ceiling is twice that
cells = 100000

[limits]
# the block's share of the 3% per rail; the top's M8/M9 grid keeps 1%
ir_drop_pct = 2

# functional clocks
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk0"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk1"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_fclk0"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_fclk1"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every domain on core_clk
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# read lanes: data valid 350 ps either side of each rx_clk rising edge at the pins
[[timing.port]]
name = "rx0_*"
modes = ["func"]
input_ns = [0.35, 0.65]
against = "pin"

[[timing.port]]
name = "rx1_*"
modes = ["func"]
input_ns = [0.35, 0.65]
against = "pin"

# write lanes: data valid 380 ps either side of each tx_fclk rising edge at the pins
[[timing.port]]
name = "tx0_*"
modes = ["func"]
output_ns = [-0.38, 0.38]
against = "pin"

[[timing.port]]
name = "tx1_*"
modes = ["func"]
output_ns = [-0.38, 0.38]
against = "pin"

# l2 slice
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
against = "mean"

# scheduler commands and credits
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

# axi4-lite, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "mean"

# M8 and M9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# full-rate power of each macro, for the drop
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x28 = 0.5

# one 32-byte sector per cycle in either direction, from the workload run
[[goal]]
figure = "bench_read_sectors_per_cycle"
min = 0.99

[[goal]]
figure = "bench_write_sectors_per_cycle"
min = 0.99

# metadata hit to command, in core_clk cycles from the port
[[goal]]
figure = "bench_hit_to_command_cycles"
max = 5

# outline at RTL freeze, from 52% utilization at the floorplan: die 418.554 x 83.700 um
[[goal]]
figure = "die_area_um2"
max = 35035
