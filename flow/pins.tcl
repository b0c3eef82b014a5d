# Pin placement by side, next to the macros of each interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    utl::error FLW 2 "no macro matches '$pattern'"
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { utl::error FLW 3 "no port matches $patterns" }
    return [lsort -dictionary $names]
}

set ports_with_edge {}

# West: each strip stream below its channel SRAM
for {set channel 0} {$channel < 4} {incr channel} {
    lassign [macro_box "^u_channel${channel}\[./\]"] x0 y0 x1 y1
    if {$channel < 3} {
        set next [expr {$channel + 1}]
        set bottom [lindex [macro_box "^u_channel${next}\[./\]"] 3]
    } else {
        set bottom [$core yMin]
    }
    set strip_ports [ports "strip${channel}_*"]
    set_io_pin_constraint -pin_names $strip_ports -region left:[micron $bottom]-[micron $y0]
    lappend ports_with_edge {*}$strip_ports
}

# North: road stream between the channel column and the road table
set column_edge [lindex [macro_box {^u_channel0[./]}] 2]
set road_edge [lindex [macro_box {^u_road_loader[./]}] 0]
set road_ports [ports {road_*}]
set_io_pin_constraint -pin_names $road_ports -region top:[micron $column_edge]-[micron $road_edge]
lappend ports_with_edge {*}$road_ports

# East: result stream between the result buffer and the coordinate table
set result_bottom [lindex [macro_box {^u_result_out[./]}] 1]
set coordinate_top [lindex [macro_box {^u_fit_lane[./].*coord}] 3]
set result_ports [ports {result_*}]
set_io_pin_constraint -pin_names $result_ports -region right:[micron $coordinate_top]-[micron $result_bottom]
lappend ports_with_edge {*}$result_ports

# South: configuration, scan, clocks and resets west of the matrix table
set matrix_edge [lindex [macro_box {^u_fit_lane[./].*matrix}] 0]
set south_ports [ports {axi_* scan_* clk cfg_clk rst_n cfg_rst_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[micron [$core xMin]]-[micron $matrix_edge]
lappend ports_with_edge {*}$south_ports

# Every signal port must have its edge, or the pin placer would put it anywhere
set without_place {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ports_with_edge} {
        lappend without_place [$bterm getName]
    }
}
if {[llength $without_place]} {
    utl::error FLW 4 "ports without a place: [lsort -dictionary $without_place]"
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# Later steps keep these positions
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
