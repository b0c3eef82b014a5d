# Final slack from the extracted parasitics
# The final report reads its SPEF without naming a corner. Here it is read
# for each corner in turn, so that both are annotated.

source $::env(FLOW_SETTINGS)/stage_report.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_slack 6_final
