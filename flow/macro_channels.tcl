# Macro halos and channel blockages

# Each macro edge is paired with the facing edge of every other macro and of
# the core. Where the two overlap and the gap between them is narrower than
# MACRO_CHANNEL_LIMIT, the gap gets a soft placement blockage, so the placer
# leaves it to buffers and the router is not squeezed at its mouth. This
# covers macros side by side or stacked one above the other, and a macro
# near any of the four core edges.
proc macro_halos_and_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    # Halos
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    foreach inst $macros {
        $inst setHalo $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }

    # Facing partners
    # The core edges are lines, in the order west, east, south, north.
    set core [$block getCoreArea]
    set edges [list \
        [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
        [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
        [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
    set boxes [lmap inst $macros {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]

    # Channel blockages
    # The order of creation shows in the DEF, so it stays: macros in
    # database order, each with the other macros and then the core edges.
    # Two boxes face each other where their spans overlap on one axis and
    # are apart on the other, and the channel is the common span by the gap.
    set limit [expr {$::env(MACRO_CHANNEL_LIMIT) * $dbu}]
    set channel_count 0
    foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        foreach b [concat $boxes $edges] {
            lassign $b bx0 by0 bx1 by1

            # Between two macros the channel is taken once, from the south or west one
            if {$b in $boxes && ($by1 <= $ay0 || $bx1 <= $ax0)} {
                continue
            }

            set x0 [expr {max($ax0, $bx0)}]
            set x1 [expr {min($ax1, $bx1)}]
            set y0 [expr {max($ay0, $by0)}]
            set y1 [expr {min($ay1, $by1)}]
            if {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 < $limit} {
                set channel [list $x0 $y1 $x1 $y0]
            } elseif {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 < $limit} {
                set channel [list $x1 $y0 $x0 $y1]
            } else {
                continue
            }
            set blockage [odb::dbBlockage_create $block {*}$channel]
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
}
