# Stevensite-SWP partition limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 26,000 cells
cells = 52000

# Static drop is 2% of the supply per rail at 1.25 times the heavier workload.
# The drop scales with current, so at 1.0 times the levels share 1.6%, 0.7% here and 0.9% at the top.
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Functional, capture and BIST at 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Outline at the specification's 62% utilization: the synthesized logic, flops at their scan size,
# beside the two macros, at 1:1.4 (1.49 mm2 at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 1500000
