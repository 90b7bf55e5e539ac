kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000

# Clocks by mode. sys_clk 115 MHz, smp_clk 32.508 MHz, scan_clk 25 MHz.
# Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["sys_clk"]
modes = ["full", "partial"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["smp_clk"]
modes = ["full", "partial"]
period_ns = 30.761
uncertainty_ns = [0.05, 0.923]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["core_clk*"]
modes = ["full"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["core_clk*"]
modes = ["partial"]
period_ns = 30.761
uncertainty_ns = [0.05, 0.923]

[[timing.clock]]
name = ["core_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Static IR drop: 3% per rail in all, 2% of it inside the partition.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: the core holds the final cells and the three banks at 52% utilization, in the shape
# that makes the block a 5:1 strip (core about 1,684 x 1,280 um for 670,085 um2 of cells in run r15, 2% allowed
# for closure).
[[goal]]
figure = "die_area_um2"
max = 2240000
