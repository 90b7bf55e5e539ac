kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the planned 13,000 of the top's own logic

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

# Port drivers: clock pins from the chip's clock buffers, data from the neighbours' registers.
[[timing.port]]
name = ["sys_clk", "smp_clk", "scan_clk"]
driver = "sg13g2_buf_8"

# Scan shift: every port is timed as a scan port, 20 ns of the 40 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Functional modes: carrier and ready inputs 40% of the period, soft-pair and ready outputs 45%.
[[timing.port]]
name = ["*"]
modes = ["full", "partial"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# Static IR drop: 3% per rail in all, 1% of it at the top above the partitions' pins.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Throughput: a full-seg mode 3 symbol (4,992 data carriers) enters each channel in 4,992 cycles.
[[goal]]
figure = "bench_symbol_cycles"
max = 4992

# Outline at RTL freeze: four partitions at 52% utilization, the centre column and the north and south bands,
# as a 5:1 strip (about 7,280 x 1,456 um).
[[goal]]
figure = "die_area_um2"
max = 10600000
