# After global routing and its repairs

# Tie cells shared again
# Design-rule repair at the clock tree and at global route gives each tied
# SRAM pin a tie cell of its own again (RSZ-9912, "tie cells held too many
# pins or too much wire": 982 cells on release 1.0's layout), whatever the
# fanout and span of the shared ones (8 pins in 120 um down to 2 pins in
# 10 um were tried). Nothing repairs design rules after this point, so the
# ties are shared here once more (ties.tcl) and routed incrementally.
global_route -start_incremental
source $::env(FLOW_SETTINGS)/ties.tcl

# Area and power recovery
# Setup slack beyond the target goes to smaller cells and fewer buffers;
# hold is then repaired to the margin again, should the recovery have
# taken any of it.
if {$::env(AREA_RECOVERY_PERCENT) > 0} {
    estimate_parasitics -global_routing
    repair_timing -recover_power $::env(AREA_RECOVERY_PERCENT) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
global_route -end_incremental

source $::env(FLOW_SETTINGS)/stage_report.tcl

report_stage_slack 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
