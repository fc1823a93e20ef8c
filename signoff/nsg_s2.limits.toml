kind = "block"
kit = "ihp-sg13g2"
cells = 74000                  # ceiling: twice the 37,000 estimated at two sections

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

# THROUGHPUT
[[goal]]
figure = "bench_stream_msps"
min = 200

# OUTLINE
# Fixed at the derivative's first floorplan: a 1.5:1 core at 54% starting utilization, 1813.92 x 1209.60 um, in a die of 1834.08 x 1232.28 um.
[[goal]]
figure = "die_area_um2"
max = 2260200
