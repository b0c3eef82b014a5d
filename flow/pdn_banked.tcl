# Power grid of the banked grade
# The grid of the grades, with its TopMetal1 straps then made exactly those
# of the 117.5 MHz grade (GRADE_STRAP_TABLE, from that grade's placed
# design), so that the chip sees the same supply pins. The grid builder cuts
# and ends the straps by the macros near them, and this grade's macros
# differ: it cuts the straps round the result buffer short of the grades'
# gap, leaves the first pair in the gap whole, and ends seven straps 0.41
# um off at the core's edges. Where a strap is shortened, the via stacks
# under the part that goes, with their Metal5 fill, go with it.

source $::env(FLOW_SETTINGS)/pdn.tcl

if {![info exists ::env(GRADE_STRAP_TABLE)] || ![file readable $::env(GRADE_STRAP_TABLE)]} {
    utl::error FLW 50 "no strap table of the 117.5 MHz grade (GRADE_STRAP_TABLE)"
}
source $::env(GRADE_STRAP_TABLE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]

# Reference rectangles by net and column
array set wanted {}
foreach strap $reference_straps {
    lassign $strap net x0 y0 x1 y1
    set column [list $net [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
    lappend wanted($column) [list [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc covered {spans y0 y1} {
    foreach span $spans {
        if {$y0 >= [lindex $span 0] && $y1 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set changed 0
set removed_vias 0
foreach column [lsort [array names wanted]] {
    lassign $column net_name x0 x1
    set net [$block findNet $net_name]
    set spans [lsort -integer -index 0 $wanted($column)]

    # Strap segments of this column
    set segments {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $strap_layer
                    && [$sbox xMin] == $x0 && [$sbox xMax] == $x1} {
                lappend segments [list $swire $sbox [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    if {![llength $segments]} {
        utl::error FLW 51 "no $net_name strap at x [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}]"
    }
    set present [lsort -integer -index 0 [lmap segment $segments {lrange $segment 2 3}]]
    if {$present eq $spans} {
        continue
    }

    # New segments, then vias no longer under the strap
    set swire [lindex $segments 0 0]
    set wire_type [[lindex $segments 0 1] getWireShapeType]
    foreach segment $segments {
        odb::dbSBox_destroy [lindex $segment 1]
    }
    foreach span $spans {
        odb::dbSBox_create $swire $strap_layer $x0 [lindex $span 0] $x1 [lindex $span 1] $wire_type
    }
    set middle [expr {($x0 + $x1) / 2}]
    array unset stacks
    array unset uncovered
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
            } elseif {[$sbox getTechLayer] ne $strap_layer && [$sbox getWireShapeType] eq "DRCFILL"} {
                set x [$sbox xCenter]
                set y [$sbox yCenter]
            } else {
                continue
            }
            if {$x == $middle} {
                lappend stacks($y) $sbox
                if {![covered $spans [$sbox yMin] [$sbox yMax]]} {
                    set uncovered($y) 1
                }
            }
        }
    }
    foreach y [array names uncovered] {
        foreach sbox $stacks($y) {
            odb::dbSBox_destroy $sbox
            incr removed_vias
        }
    }

    # Pin rectangles
    set pin_owner {}
    foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $strap_layer && [$box xMin] == $x0 && [$box xMax] == $x1} {
                odb::dbBox_destroy $box
                set pin_owner $bpin
            }
        }
    }
    if {$pin_owner eq ""} {
        utl::error FLW 52 "no $net_name pin rectangle at x [expr {$x0 / double($dbu)}]"
    }
    foreach span $spans {
        odb::dbBox_create $pin_owner $strap_layer $x0 [lindex $span 0] $x1 [lindex $span 1]
    }
    puts [format "strap %s at x %.2f: %s to %s" $net_name [expr {$x0 / double($dbu)}] \
        [lmap span $present {format "%.2f-%.2f" [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}] \
        [lmap span $spans {format "%.2f-%.2f" [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}]]
    incr changed
}
puts "straps set to the 117.5 MHz grade's: $changed columns changed, $removed_vias vias removed"
