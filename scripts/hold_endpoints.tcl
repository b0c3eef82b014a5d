# Hold slack of every endpoint under HOLD_REPORT_SLACK ns, per corner, on a
# saved stage of the flow: with the flow's estimate from the global routes
# (HOLD_STAGE = grt) or with the extracted SPEF of each corner (HOLD_STAGE =
# final, HOLD_SPEF_slow and HOLD_SPEF_fast). Run through the ORFS makefile's
# run target; writes HOLD_OUT_DIR/CORNER.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] load_stage.tcl]
set stage $::env(HOLD_STAGE)
if {$stage ni {grt final}} {
    utl::error FLW 60 "HOLD_STAGE is $stage, not grt or final"
}
load_stage $stage HOLD_SPEF
file mkdir $::env(HOLD_OUT_DIR)
foreach corner $::env(CORNERS) {
    with_output_to_variable text {
        report_checks -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $::env(HOLD_REPORT_SLACK) -format end -digits 4
    }
    set channel [open $::env(HOLD_OUT_DIR)/$corner.rpt w]
    puts $channel $text
    close $channel
}
