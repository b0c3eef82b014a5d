# After global routing and its repairs

source $::env(FLOW_SETTINGS)/stage_report.tcl

report_stage_slack 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
