# After global routing and its repairs

# Nets behind scan_mode
# The flow holds scan_mode at 0, and repairs and checks pass over the nets
# that this holds constant. One of them is the inverted scan_mode that
# enables every SRAM: an inverter drove it over 2.5 mm of wire to an SRAM
# enable and two gates, with a slew of 1.64 ns at sign-off against the
# SRAM's 0.60. With the case analysis lifted, the repair sees these nets
# too; it keeps a fifth of each limit in hand, since the routed wires come
# out longer than the global route's.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental

source $::env(FLOW_SETTINGS)/stage_report.tcl

report_stage_slack 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
