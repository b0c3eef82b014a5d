# Koyukuk-TFP track-fit macro, compact derivative: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# a ceiling at twice the planned 32,000 cells, since synthesis settings
# alone move the count by half; SLOTS steers the design to the plan
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz at the slow corner
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# configuration clock, half rate, divided outside the block
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# strip streams, west; receivers adjacent
[[timing.port]]
name = ["strip*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# road stream, north; receiver across the die
[[timing.port]]
name = ["road_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# result stream, east
[[timing.port]]
name = ["result_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# AXI4-Lite, south, on the configuration clock
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# scan, south
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_strips_per_cycle"
min = 3.99

[[goal]]
figure = "bench_road_interval_cycles"
max = 16.0

[[goal]]
figure = "bench_fit_latency_cycles"
max = 30.0

# the compact derivative's outline: 60% utilization of the frozen netlist
# after scan replacement and its eight SRAMs at 1.4:1, core 1,906.56 x
# 1,360.80 um, die 1,926.72 x 1,380.96 um (2,660,763 um2); on that width the
# ceiling leaves one row of rounding
[[goal]]
figure = "die_area_um2"
max = 2670000.0
