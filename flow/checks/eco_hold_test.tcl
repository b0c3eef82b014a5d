# Hold mending of the ECO (flow/eco_hold.tcl) on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SETTINGS)/global_route_pre.tcl
source $::env(FLOW_SETTINGS)/eco_hold.tcl

proc report {line} {
    puts "hold test: $line"
}

proc fail {reason} {
    report "FAIL, $reason"
    exit 1
}

# Global routes
global_route
estimate_parasitics -global_routing

# Register data inputs
# No input of release 1.2's ECO needed a delay cell, so we take the three D
# pins of ordinary flip-flops with the least hold slack at the fast corner
# on paths from other registers, and give them a margin ECO_HOLD_EXTRA (ns)
# above the largest of their slacks. The mending finds its pin through the
# net's name, as the ECO's new nets have no escapes, so only such nets with
# a single load are taken.
set block [ord::get_db_block]
set picked {}
set pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_min 0 \
                  -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin name] != "D"
        || [get_property [get_property $path startpoint] is_port]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || ![regexp {^[A-Za-z0-9_]+$} [$net getName]] || [llength [$net getITerms]] != 2} {
        continue
    }
    lappend picked $iterm
    lappend pins $pin
    if {[llength $picked] == 3} {
        break
    }
}
if {[llength $picked] != 3} {
    fail "[llength $picked] register data inputs found with positive hold slack"
}

set before [lmap pin $pins { get_property $pin slack_min }]
set extra $::env(ECO_HOLD_EXTRA)
set margin [format %.3f [expr {[tcl::mathfunc::max {*}$before] + $extra}]]

# Mending
# Every placed cell is locked as in the ECO, so that only the new delay
# cells move.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set cell $::env(ECO_DELAY_CELL)
set max_cells $::env(ECO_HOLD_CELLS)
if {[catch {eco_mend_hold $picked $margin $cell $max_cells} result]} {
    fail "the mending stopped: $result"
}
lassign $result inserted touched

# Delay cells in front of each input
# Each chain is followed back from the pin through the inserted cells.
set inserted_names [lmap inst $inserted { get_full_name $inst }]
proc chain_length {iterm names} {
    set count 0
    set net [$iterm getNet]
    while 1 {
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver == "NULL" || [lsearch -exact $names [$driver getName]] < 0} {
            return $count
        }
        incr count
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
                set net [$other getNet]
            }
        }
    }
}

# Results
report "margin $margin ns (largest slack + $extra), at most $max_cells of $cell per input"
report [format "%12s %12s %6s  %-7s %s" "slack before" "slack after" cells verdict input]
set missed 0
set chained 0
foreach iterm $picked pin $pins slack $before {
    set after [get_property $pin slack_min]
    set count [chain_length $iterm $inserted_names]
    incr chained $count
    set verdict met
    if {$after < $margin || $count < 1 || $count > $max_cells} {
        set verdict missed
        incr missed
    }
    report [format "%12.3f %12.3f %6d  %-7s %s" $slack $after $count $verdict [get_full_name $pin]]
}
report "[llength $inserted] delay cells inserted, [llength [lsort -unique $touched]] nets to route again"
if {[llength $inserted]} {
    report "new cells: [join $inserted_names {, }]"
}

if {[catch {check_placement} message]} {
    fail "placement is illegal after the mending: $message"
}

if {$chained != [llength $inserted]} {
    fail "[llength $inserted] cells inserted but $chained found in front of the inputs"
}
if {$missed > 0} {
    fail "$missed of [llength $picked] inputs missed the margin or got no delay cell"
}
report PASS
