# Hold mending at the inputs that an ECO moved

# Puts delay cells of the given master in front of each input until its
# hold slack from the global routes meets the margin at every corner, with
# at most max_cells per input. The caller has the global routes' parasitics
# in place and keeps every other cell locked, so that only the new cells
# are legalized. Returns the new cells and the nets that need routing again.
proc eco_mend_hold {iterms margin cell max_cells} {
    set inserted {}
    set touched {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        # The moved pin is found through its new net, whose name has no escapes
        set pin {}
        foreach load [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
            if {[get_property $load name] == [[$iterm getMTerm] getName] && [get_property $load is_register_clock] == 0} {
                lappend pin $load
            }
        }
        if {[llength $pin] != 1} {
            error "ECO: [llength $pin] timing pins found for $name"
        }
        for {set step 0} {$step < $max_cells} {incr step} {
            set slack [get_property $pin slack_min]
            puts "ECO: hold slack at $name: $slack"
            if {$slack >= $margin} {
                break
            }
            global_route -start_incremental
            lappend inserted [insert_buffer -buffer_cell $cell -load_pins $pin \
                                  -buffer_name eco_hold -net_name eco_hold]
            lappend touched [$iterm getNet]
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
        }
    }
    return [list $inserted $touched]
}
