# Macro placement procedures of the layouts' macro scripts

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "macro pattern '$pattern' matches [llength $found] instances, not one"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places on the manufacturing grid, where via arrays onto the supply bars are legal
proc place {inst x y orientation} {
    set grid 0.005
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Channel column
# Each band's SRAM stands at the top of its band on the west edge, pins
# facing south into the band's logic.
proc place_channel_column {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set band_height [expr {($core_y1 - $core_y0) / 4.0}]
    for {set channel 0} {$channel < 4} {incr channel} {
        set sram [find_macro "^u_channel${channel}\[./\]"]
        set y [expr {$core_y1 - $channel * $band_height - [height_of $sram]}]
        place $sram $core_x0 $y R0
    }
}
