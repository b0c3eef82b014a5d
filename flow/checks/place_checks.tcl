# Reports on the placed design for the flow's checks
# Each report goes to CHECK_DIR; the markers in the log frame the reading
# of the constraints, whose warnings are judged afterwards.

set out $::env(CHECK_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

puts "=== constraints begin"
read_sdc $::env(FLOW_SDC)
puts "=== constraints end"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints
check_setup -verbose > $out/check_setup.rpt

# Timing at the slow corner
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/timing_setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
    -digits 3 > $out/timing_endpoints_slow.rpt
set summary [open $out/timing_summary.rpt w]
foreach corner {slow fast} {
    puts $summary "setup_wns_$corner [worst_slack -corner $corner -max]"
    puts $summary "setup_tns_$corner [total_negative_slack -corner $corner -max]"
    puts $summary "hold_wns_$corner [worst_slack -corner $corner -min]"
}
close $summary

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set report [open $out/macros.rpt w]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    puts $report "[$inst getName] [$inst getOrient] [expr {[llength $problems] ? "illegal: [join $problems {, }]" : "legal"}]"
}
close $report

# Supplies
set report [open $out/supplies.rpt w]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $out/power_grid_$net_name.rpt} message]} {
        puts $report "$net_name failed: $message"
    } else {
        puts $report "$net_name connected"
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $report "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
puts $report "open supply pins $open_pins"
close $report

# Placement legality and area
set report [open $out/placement.rpt w]
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
    puts $report "failed: $message"
} else {
    puts $report "legal"
}
close $report
report_design_area > $out/design_area.rpt

# Layouts for sign-off, equivalence and the picture
write_def $out/placed.def
write_verilog $out/placed.v
