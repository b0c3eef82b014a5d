# Koyukuk-TFP track-fit macro, banked 130 MHz grade: the specification's limits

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

# core clock, 130 MHz at the slow corner
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.25]

# configuration clock, half rate, divided outside the block
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets are the 117.5 MHz grade's in nanoseconds: the receivers, the
# result consumer, the configuration master and the wires to them stay as
# they are, so the block's own share of each cycle shrinks.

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

# the 117.5 MHz grade's outline, so that this grade drops into its place
# like the 130 MHz grade: die 2,197.92 x 1,577.52 um, core 2,177.76 x
# 1,557.36 um; the width, the pins and the supply straps are the project's
# to compare with that grade's
[[goal]]
figure = "die_area_um2"
min = 3467000.0
max = 3467263.0
