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

# Macros by role, and the channel column
source $::env(FLOW_SETTINGS)/macro_places.tcl
place_channel_column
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

# Halos and channel blockages
source $::env(FLOW_SETTINGS)/macro_channels.tcl
macro_halos_and_channels
