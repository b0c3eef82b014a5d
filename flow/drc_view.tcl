# Design-rule repair with scan_mode free
#
# The flow's constraints hold scan_mode at 0 for timing, and the timer then
# keeps no slew on the nets that this makes constant: the inverted
# scan_mode that enables every SRAM, the reset bypass and the scan output
# gates. Sign-off checks their slew and load in both modes. The flow's
# design-rule repair (repair_design_helper of the ORFS scripts) therefore
# runs here with the case analysis lifted, and puts it back afterwards, so
# that timing repair keeps the functional view.
#
# Sourced by the hooks ahead of placement's repair (resize_pre.tcl) and of
# global routing (global_route_pre.tcl), which give the share of each
# slew and capacitance limit that the repair keeps in hand.

proc drc_view_install {margin} {
    if {![llength [info commands ::repair_design_helper_stock]]} {
        rename ::repair_design_helper ::repair_design_helper_stock
    }
    set ::drc_view_margin $margin
    proc ::repair_design_helper {} {
        unset_case_analysis [get_ports scan_mode]
        if {$::drc_view_margin > 0} {
            repair_design -verbose -slew_margin $::drc_view_margin -cap_margin $::drc_view_margin
        } else {
            repair_design_helper_stock
        }
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# Broken limits with the case analysis lifted, for the stage reports
proc drc_view_limits {} {
    unset_case_analysis [get_ports scan_mode]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set_case_analysis 0 [get_ports scan_mode]
    return $limits
}
