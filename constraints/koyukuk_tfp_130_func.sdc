# Functional mode of the 130 MHz grade
set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 7.69
set cfg_clk_period 15.38
set reset_bound 4.0

source $constraints_dir/clocks.sdc

# Functional mode: scan is off and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/design_rules.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/resets.sdc
