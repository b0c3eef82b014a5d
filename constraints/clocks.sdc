# Clocks, uncertainty and derates, common to every mode

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

# cfg_clk is clk divided by two outside the block, with coinciding rising
# edges, so the two are timed together as related clocks: each crossing is
# an ordinary single-cycle path of one clk period.

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
