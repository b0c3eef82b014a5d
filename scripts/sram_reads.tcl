# Read paths of every SRAM at the slow corner: the worst setup slack from
# each macro's data outputs to its first registers, the clock's arrival at
# the macro and its access time (clock to data out), on a saved stage of the
# flow (SRAM_STAGE place, grt or final; final reads SRAM_SPEF_slow and
# SRAM_SPEF_fast). Run through the ORFS makefile's run target; writes
# SRAM_OUT_DIR/summary.txt and SRAM_OUT_DIR/paths.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] load_stage.tcl]
load_stage $::env(SRAM_STAGE) SRAM_SPEF

set srams {}
foreach cell [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend srams [get_full_name $cell]
    }
}

file mkdir $::env(SRAM_OUT_DIR)
set summary [open $::env(SRAM_OUT_DIR)/summary.txt w]
set details [open $::env(SRAM_OUT_DIR)/paths.rpt w]
puts $summary [format "%-40s %8s %8s %8s %8s  %s" sram slack clock access arrival endpoint]
foreach inst [lsort $srams] {
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    set path [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1]
    if {![llength $path]} {
        utl::error FLW 62 "no timed path through the outputs of $inst"
    }
    set path [lindex $path 0]
    set dout_arrival [get_property [lindex [get_property $path points] 0] arrival]

    # The clock's arrival at the macro, from the path report
    with_output_to_variable text {
        report_checks -through $outputs -path_delay max -corner slow -fields {slew cap fanout} -digits 3
    }
    puts $details $text
    set clock_arrival ""
    foreach line [split $text "\n"] {
        if {[string first "$inst/A_CLK " $line] >= 0 || [string first "$inst/B_CLK " $line] >= 0} {
            set clock_arrival [lindex $line end-3]
        }
    }
    if {![string is double -strict $clock_arrival]} {
        utl::error FLW 63 "no clock pin of $inst in its read path"
    }
    puts $summary [format "%-40s %8.3f %8.3f %8.3f %8.3f  %s" $inst [get_property $path slack] $clock_arrival \
        [expr {$dout_arrival - $clock_arrival}] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
}
close $summary
close $details
