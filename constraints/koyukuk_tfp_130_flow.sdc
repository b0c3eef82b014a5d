# Synthesis and layout of the 130 MHz grade, at its functional periods
set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 7.69
set cfg_clk_period 15.38
set reset_bound 4.0

source $constraints_dir/clocks.sdc

# scan_en stays free, so that placement and repair see the shift paths
# together with the functional ones and fix hold on both. scan_mode is held
# at its functional value for timing: it only switches the reset bypass,
# the SRAM enables and the scan output gates, which the shift mode times at
# 40 ns with scan_mode at 1; timed at the functional period, its path to
# scan_out[7] would miss by 2.4 ns. Design-rule repair and the flow's limit
# reports lift this case analysis (flow/drc_view.tcl), so that they see the
# nets that it holds constant.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/design_rules.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/resets.sdc
