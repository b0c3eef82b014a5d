# Synthesis and layout, at the functional periods
set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 8.51
set cfg_clk_period 17.02
set reset_bound 4.0

source $constraints_dir/clocks.sdc

# scan_en stays free, so that placement and repair see the shift paths
# together with the functional ones and fix hold on both. scan_mode is held
# at its functional value: it only switches the reset bypass and the scan
# output gates, which the shift mode times at 40 ns, and timing them at the
# functional period would only bury the reset tree in buffers.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/ports.sdc
source $constraints_dir/resets.sdc
