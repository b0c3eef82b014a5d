# After global routing and its repairs

# Tie cells shared again
# Design-rule repair and timing repair give each tied SRAM pin a tie cell of
# its own again (979 cells on this flow's first layout; the router's message
# is in tools/README.rst), whatever the fanout and span of the shared ones
# (8 pins in 120 um down to 2 pins in 10 um were tried).
# Nothing repairs after this point, so the ties are shared here once more
# (ties.tcl) and routed incrementally.
global_route -start_incremental
source $::env(FLOW_SETTINGS)/ties.tcl
detailed_placement
global_route -end_incremental

source $::env(FLOW_SETTINGS)/stage_report.tcl

report_stage_slack 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
