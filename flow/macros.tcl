# SRAM placement
# The data flow runs west to east. The channel column stands on the west
# edge, the road table and the result buffer share the north edge, the
# coordinate table stands on the east edge and the matrix table lies on the
# south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set halo $::env(MACRO_HALO)

# Macros by role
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
set band_height [expr {$core_height / 4.0}]
for {set channel 0} {$channel < 4} {incr channel} {
    set sram [find_macro "^u_channel${channel}\[./\]"]
    set y [expr {$core_y1 - $channel * $band_height - [height_of $sram]}]
    place $sram $core_x0 $y R0
}
set column_width [expr {$core_width / 5.0}]

# North edge
# The road table starts a fifth of the core east of the west edge, or, where
# ROAD_TABLE_GAP is set, ends that far west of the result buffer.
# ROAD_TABLE_DROP lowers it from the north edge, to put its pin edge where
# the global router's grid gives the pins room.
set road [find_macro {^u_road_loader[./]}]
set result [find_macro {^u_result_out[./]}]
set result_x [expr {$core_x1 - [width_of $result]}]
set result_y [expr {$core_y1 - [height_of $result]}]
if {[info exists ::env(ROAD_TABLE_GAP)]} {
    set road_x [expr {$result_x - $::env(ROAD_TABLE_GAP) - [width_of $road]}]
} else {
    set road_x [expr {$core_x0 + $column_width}]
}
set road_drop [expr {[info exists ::env(ROAD_TABLE_DROP)] ? $::env(ROAD_TABLE_DROP) : 0.0}]
place $road $road_x [expr {$core_y1 - [height_of $road] - $road_drop}] R0
place $result $result_x $result_y R0

# East edge
# The coordinate table is turned so that its pins face west. The gap above
# it holds the result pins between two halos.
set coordinate [find_macro {^u_fit_lane[./].*coord}]
set result_pin_gap [expr {2 * $halo + 60.0}]
set coordinate_x [expr {$core_x1 - [height_of $coordinate]}]
set coordinate_y [expr {$result_y - $result_pin_gap - [width_of $coordinate]}]
place $coordinate $coordinate_x $coordinate_y R270

# South edge
# The matrix table is mirrored so that its pins face north, and it ends two
# halos short of the coordinate table.
set matrix [find_macro {^u_fit_lane[./].*matrix}]
set matrix_x [expr {$coordinate_x - 2 * $halo - [width_of $matrix]}]
place $matrix $matrix_x $core_y0 MX

# Halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
}

# Channel blockages
# A gap narrower than channel_limit between two macros, or between a macro
# and the core edge, gets a soft placement blockage. The placer then leaves
# the channel to buffers, and the router is not squeezed at its mouth.
set channel_limit [expr {$::env(MACRO_CHANNEL_LIMIT) * $dbu}]
set edges [list \
    [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
    [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set channel_count 0
foreach a $boxes {
    foreach b [concat $boxes $edges] {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > 0 && $by0 >= $ay1 && $by0 - $ay1 > 0 && $by0 - $ay1 < $channel_limit} {
            set blockage [odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        } elseif {$overlap_y > 0 && $bx0 >= $ax1 && $bx0 - $ax1 > 0 && $bx0 - $ax1 < $channel_limit} {
            set blockage [odb::dbBlockage_create $block $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        } elseif {$overlap_x > 0 && $ay0 >= $by1 && $ay0 - $by1 > 0 && $ay0 - $by1 < $channel_limit && [lsearch -exact $edges $b] >= 0} {
            set blockage [odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]
        } elseif {$overlap_y > 0 && $ax0 >= $bx1 && $ax0 - $bx1 > 0 && $ax0 - $bx1 < $channel_limit && [lsearch -exact $edges $b] >= 0} {
            set blockage [odb::dbBlockage_create $block $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]]
        } else {
            continue
        }
        $blockage setSoft
        incr channel_count
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "macro %-40s %-6s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "channel blockages: $channel_count"
