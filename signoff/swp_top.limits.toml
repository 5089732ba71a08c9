# Stevensite-SWP top limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 22,000 cells of the top's own logic
cells = 44000

# Static drop is 2% of the supply per rail at 1.25 times the heavier workload.
# The drop scales with current, so at 1.0 times the levels share 1.6%, 0.9% here and 0.7% in the partition.
[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Crossings and asynchronous resets are bounded by one clk period
[timing]
max_delay_ns = 8.0

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# MAC streams
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo", "tck", "trst_n"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every port at a byte a cycle with back-to-back 64-byte frames
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Outline at the specification's utilization: four partitions abreast with their channels, the stream
# corridor and the north tap margin across the die, and the top's synthesized logic, flops at their scan
# size, at 60% beside its ten macros (9.9 mm2 at RTL freeze). The four partitions and the top's macros
# alone take 7.3 mm2, so the 7 mm2 estimate cannot hold at the measured cell areas.
[[goal]]
figure = "die_area_um2"
max = 10000000
