# Scan shift mode of the 130 MHz grade, 25 MHz on both clock pins as in every grade
set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 40.0
set cfg_clk_period 40.0
set reset_bound 16.0

source $constraints_dir/clocks.sdc

# Shift mode: scan_mode bypasses the reset synchronizers and enables the
# scan outputs.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/design_rules.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/resets.sdc
