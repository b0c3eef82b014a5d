# Which crossings and corners the hold cells serve
#
# On the global-routed stage (5_1_grt.odb, the flow's estimate from the
# global routes), each hold cell (hold*) is traced to the endpoints of the
# worst hold paths through it at each corner. Each endpoint is sorted by its
# worst hold path: into an SRAM, to an output port, or between registers by
# launching and capturing clock (an input port counts as its clock's). Then
# every hold cell is taken out in a trial, the changed nets are routed
# again, and each endpoint's hold slack is read at both corners: the
# endpoint misses at the slow corner, misses at the fast corner only, meets
# by less than HOLD_SLACK_MARGIN, or meets by that much. A cell counts in
# the worst class of its endpoints. Run through the ORFS makefile's run
# target; writes HOLD_CELLS_OUT (tab-separated: group, class, cells).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

# Endpoints of the worst hold paths through a cell's output, at each corner
proc endpoints_of {inst} {
    set pins {}
    set out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -through $out -corner $corner -group_path_count 4 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[lsearch -exact $pins $name] < 0} { lappend pins $name }
        }
    }
    return $pins
}

proc sta_pin {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    set slash [string last / $name]
    return [get_pins -of_objects [get_cells [string range $name 0 [expr {$slash - 1}]]] \
        -filter "name == [string range $name [expr {$slash + 1}] end]"]
}

proc hold_slack {pin corner} {
    set paths [find_timing_paths -path_delay min -to $pin -corner $corner]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc group_of {name pin} {
    if {[string first / $name] < 0} { return "output port" }
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return "SRAM input" }
    set paths [find_timing_paths -path_delay min -to $pin]
    if {![llength $paths]} { return "untimed" }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set from [get_full_name [get_property $path startpoint_clock]]
    set to [get_full_name [get_property $path endpoint_clock]]
    if {[get_property $start is_port]} { return "input port ($from) to $to" }
    return "$from to $to"
}

set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend cells $inst }
}
if {![llength $cells]} { utl::error FLW 61 "no hold cells in the design" }

# endpoints and their groups, with the hold cells in place
set cell_ends [dict create]
set groups [dict create]
foreach inst $cells {
    set ends [endpoints_of $inst]
    dict set cell_ends [$inst getName] $ends
    foreach name $ends {
        if {![dict exists $groups $name]} {
            dict set groups $name [group_of $name [sta_pin $name]]
        }
    }
}

# slack without any hold cell
set names [lmap inst $cells { $inst getName }]
global_route -start_incremental
remove_buffers [get_cells $names]
global_route -end_incremental
estimate_parasitics -global_routing
set classes [dict create]
foreach name [dict keys $groups] {
    set pin [sta_pin $name]
    set slow [hold_slack $pin slow]
    set fast [hold_slack $pin fast]
    if {$slow eq "" || $fast eq ""} {
        set class "untimed"
        puts "hold cells: no hold path to $name (slow '$slow', fast '$fast')"
    } elseif {$slow < 0} {
        set class "miss at slow"
    } elseif {$fast < 0} {
        set class "miss at fast only"
    } elseif {min($slow, $fast) < $margin} {
        set class "meet, under the margin"
    } else {
        set class "meet by the margin"
    }
    dict set classes $name $class
}

set order {"miss at slow" "miss at fast only" "meet, under the margin" "meet by the margin" "untimed"}
set table [dict create]
foreach name $names {
    set worst ""
    set group ""
    foreach end [dict get $cell_ends $name] {
        set class [dict get $classes $end]
        if {$worst eq "" || [lsearch $order $class] < [lsearch $order $worst]} {
            set worst $class
            set group [dict get $groups $end]
        }
    }
    if {$worst eq ""} { set worst "untimed"; set group "no endpoint" }
    dict incr table "$group\t$worst"
}
set channel [open $::env(HOLD_CELLS_OUT) w]
puts $channel "# group\tclass without hold cells\tcells ([llength $names] hold cells, margin $margin ns)"
foreach key [lsort [dict keys $table]] {
    puts $channel "$key\t[dict get $table $key]"
}
close $channel
puts "hold cells: [llength $names], table in $::env(HOLD_CELLS_OUT)"
