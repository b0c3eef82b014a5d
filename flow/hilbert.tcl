# Order of points along a Hilbert curve over the core, shared by the fanout
# trees (fanout_trees.tcl) and the shared tie cells (ties.tcl): runs of
# consecutive points along the curve are compact groups on the die.

namespace eval hilbert {
    # 2^order cells on a side of the core's bounding square
    variable order 16
}

# Index along the curve of a point of the database (x, y in DBU)
proc hilbert::key {x y} {
    variable order
    set core [[ord::get_db_block] getCoreArea]
    set scale [expr {double((1 << $order) - 1) / max([$core dx], [$core dy])}]
    set x [expr {max(0, int(($x - [$core xMin]) * $scale))}]
    set y [expr {max(0, int(($y - [$core yMin]) * $scale))}]
    set n [expr {1 << $order}]
    set d 0
    for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            set t $x
            set x $y
            set y $t
        }
    }
    return $d
}
