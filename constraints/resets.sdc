# Asynchronous resets

# rst_n and cfg_rst_n are asynchronous at the pins and reach the flops only
# through each domain's two-flop synchronizer (or its scan_mode bypass).
# Each carries a zero input delay on its own clock, so that every input is
# constrained, and the path from the pin is then bounded by reset_bound
# instead of timed against the clock, without clock latency. The bound is
# wider in shift mode, where the bypass hands the pin to every flop. The
# hold side is cut because release is timed by the synchronizer.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
