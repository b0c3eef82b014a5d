# Slack by corner, skew and broken limits at the end of a stage
# Written to REPORTS_DIR/STAGE_slack.txt and STAGE_limits.txt. The limits
# are read with scan_mode free (drc_view.tcl), so that the nets that the
# flow's case analysis holds constant are reported too.

source $::env(FLOW_SETTINGS)/drc_view.tcl

proc report_stage_slack {stage} {
    set lines {}
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            set wns [worst_slack -$side -corner $corner]
            set tns [total_negative_slack -$side -corner $corner]
            lappend lines [format "%-6s %-6s wns %8.3f ns  tns %10.3f ns" $corner $check $wns $tns]
        }
    }
    with_output_to_variable skew { report_clock_skew -setup -digits 3 }
    set limits [drc_view_limits]

    set channel [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
    puts $channel [join $lines \n]
    puts $channel $skew
    close $channel
    set channel [open $::env(REPORTS_DIR)/${stage}_limits.txt w]
    puts $channel $limits
    close $channel
    puts "$stage slack:\n[join $lines \n]"
}
