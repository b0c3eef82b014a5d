# Core outline from utilization and aspect ratio
# Utilization counts the standard cells as they will be after scan
# replacement, so each flop is sized as its scan twin here.

source $::env(FLOW_SETTINGS)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Width on the site grid, height on whole rows
set site_width 0.48
set row_height 3.78
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]

# Since RTL freeze the outline is fixed; the figures above are only reported
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
    puts [format "outline from the netlist: core %.2f x %.2f um" $core_width $core_height]
    set core_width $::env(FROZEN_CORE_WIDTH)
    set core_height $::env(FROZEN_CORE_HEIGHT)
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.0f um2 after scan, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
