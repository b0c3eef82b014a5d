# SRAM placement of the banked grade
# The channel column stands on the west edge as in the grades. The road and
# coordinate tables are stacks of two banks on the north edge, the result
# buffer stands in the supply straps' gap on the east edge, and the matrix
# stack lies in the south-east corner, one halo from the east edge. Every
# place follows from the core, the macros' sizes and the halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Row grid, for whole rows in the stack channels
set row_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {expr {[lindex [$row getOrigin] 1] / double($dbu)}}]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Macros by role, and the channel column
source $::env(FLOW_SETTINGS)/macro_places.tcl
place_channel_column
set column_width [expr {($core_x1 - $core_x0) / 5.0}]

# Bank stacks
# Bank 0 lies on the core edge with its pins facing the stack channel. Bank
# 1 faces the channel too (BANK_FACING channel, mirrored) or the logic
# beyond the stack (BANK_FACING logic). The channel holds STACK_CHANNEL_ROWS
# whole rows between the two halos.
set channel_rows $::env(STACK_CHANNEL_ROWS)
set facing $::env(BANK_FACING)
if {$facing ni {channel logic}} {
    utl::error FLW 40 "BANK_FACING is '$facing', not channel or logic"
}

proc stack {table x edge} {
    global core_y0 core_y1 halo row_y0 row_height channel_rows facing
    set outer [find_macro "^${table}\[./\]u_bank0$"]
    set inner [find_macro "^${table}\[./\]u_bank1$"]
    set height [height_of $outer]
    if {$edge eq "north"} {
        set outer_y [expr {$core_y1 - $height}]
        set band_top [expr {$row_y0 + floor(($outer_y - $halo - $row_y0) / $row_height + 1e-6) * $row_height}]
        set inner_y [expr {$band_top - $channel_rows * $row_height - $halo - $height}]
        place $outer $x $outer_y R0
        place $inner $x $inner_y [expr {$facing eq "channel" ? "MX" : "R0"}]
        return $inner_y
    }
    set outer_y $core_y0
    set band_bottom [expr {$row_y0 + ceil(($outer_y + $height + $halo - $row_y0) / $row_height - 1e-6) * $row_height}]
    set inner_y [expr {$band_bottom + $channel_rows * $row_height + $halo}]
    place $outer $x $outer_y MX
    place $inner $x $inner_y [expr {$facing eq "channel" ? "R0" : "MX"}]
    return [expr {$inner_y + $height}]
}

# North edge
# The road stack starts a fifth of the core east of the west edge, where the
# grades have their road table. The coordinate stack ends one halo short of
# the east edge, which leaves the result pins a corridor beside it.
set road_bottom [stack u_road_loader.u_table_ram [expr {$core_x0 + $column_width}] north]
set coordinate_width [width_of [find_macro {^u_fit_lane[./]u_coord_ram[./]u_bank0$}]]
set coordinate_x [expr {$core_x1 - $halo - $coordinate_width}]
set coordinate_bottom [stack u_fit_lane.u_coord_ram $coordinate_x north]

# South-east corner
# The matrix stack ends one halo short of the east edge, as the coordinate
# stack does. The read registers in its channel send the table's data north
# past bank 1, and the bits at the east end take that corridor: with the
# stack on the edge they had only the die's 10 um margin, whose Metal2
# overflowed its global-route reserve by four tracks.
set matrix_width [width_of [find_macro {^u_fit_lane[./]u_matrix_ram[./]u_bank0$}]]
set matrix_top [stack u_fit_lane.u_matrix_ram [expr {$core_x1 - $halo - $matrix_width}] south]

# East edge
# The result buffer is turned so that its pins face west, and it stands in
# the TopMetal1 straps' gap (STRAP_GAP_Y0 to STRAP_GAP_Y1), flush with the
# gap's lower end.
set result [find_macro {^u_result_out[./]}]
set result_x [expr {$core_x1 - [height_of $result]}]
set result_y $::env(STRAP_GAP_Y0)
place $result $result_x $result_y R270
set result_top [expr {$result_y + [width_of $result]}]
if {$result_top >= $coordinate_bottom} {
    utl::error FLW 41 "result buffer top [format %.2f $result_top] reaches the coordinate stack at [format %.2f $coordinate_bottom]"
}
if {$result_y - $halo < $matrix_top + $halo - 1e-6} {
    utl::error FLW 42 "result buffer bottom [format %.2f $result_y] within two halos of the matrix stack at [format %.2f $matrix_top]"
}

source $::env(FLOW_SETTINGS)/macro_channels.tcl
macro_halos_and_channels
