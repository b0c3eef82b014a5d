# Shared tie cells, after placement's design-rule repair
#
# The floorplan gives every tied pin a tie cell of its own, and placement's
# repair merges only some of them: the tied SRAM pins and many reset pins of
# flops that have no reset in the RTL keep one cell each. Here the loads of
# all tie cells of one kind are sorted along a Hilbert curve over the core
# and cut into runs that stay within TIE_FANOUT loads and a bounding box of
# TIE_SPAN um (half-perimeter); each run gets one tie cell at its centre.
#
# The bounds: the kit's tie cells (sg13g2_tiehi, sg13g2_tielo) have no
# limits of their own in the Liberty, so the library's defaults hold, a
# fanout of 8 and 0.3 pF. Eight reset or SRAM pins (4 to 6 fF each) and a
# star inside a 120 um box (about 36 fF of wire) use a quarter of that. A
# 40 um box left the 6,955 tied reset pins on 2,386 cells, more than
# placement's own merging gave (1,350). Ties of output ports keep their cell.

source $::env(FLOW_SETTINGS)/hilbert.tcl

namespace eval tie_share {}

proc tie_share::share {cell port fanout span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {$span_um * $dbu}]
    set master [[ord::get_db] findMaster $cell]

    # loads of every tie cell of this kind, except ties of ports
    set ties 0
    set keyed {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        if {[llength [$net getBTerms]]} continue
        incr ties
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend keyed [list [hilbert::key $x $y] $iterm $x $y]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set keyed [lsort -integer -index 0 $keyed]

    # Pins of the macros that TIE_ALTERNATE_MACROS names are dealt by their
    # place along the macro's edge into two streams in turn, so that no two
    # neighbouring tied pins of one kind share a net. Between two pins of
    # one net the router runs a jog inside the macro's outline, where the
    # LEF view hides 0.26 um of each pin's metal, and on the banked grade's
    # turned result buffer such jogs left Metal2 notches.
    set streams [list $keyed]
    if {[info exists ::env(TIE_ALTERNATE_MACROS)] && $::env(TIE_ALTERNATE_MACROS) ne ""} {
        set plain {}
        set edge {}
        foreach item $keyed {
            if {[regexp $::env(TIE_ALTERNATE_MACROS) [[[lindex $item 1] getInst] getName]]} {
                lappend edge $item
            } else {
                lappend plain $item
            }
        }
        if {[llength $edge]} {
            set xs [lmap item $edge {lindex $item 2}]
            set ys [lmap item $edge {lindex $item 3}]
            set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
                             [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 3 : 2}]
            set even {}
            set odd {}
            set rank 0
            foreach item [lsort -integer -index $along $edge] {
                if {$rank % 2} { lappend odd $item } else { lappend even $item }
                incr rank
            }
            set streams [list $plain [lsort -integer -index 0 $even] [lsort -integer -index 0 $odd]]
        }
    }

    # runs along the curve within the fanout and the box
    set runs {}
    foreach stream $streams {
        set run {}
        foreach item $stream {
            lassign $item key iterm x y
            if {[llength $run]} {
                set nxmin [expr {min($xmin, $x)}]
                set nxmax [expr {max($xmax, $x)}]
                set nymin [expr {min($ymin, $y)}]
                set nymax [expr {max($ymax, $y)}]
                if {[llength $run] < $fanout && ($nxmax - $nxmin) + ($nymax - $nymin) <= $span} {
                    lappend run $item
                    lassign [list $nxmin $nxmax $nymin $nymax] xmin xmax ymin ymax
                    continue
                }
                lappend runs $run
            }
            set run [list $item]
            lassign [list $x $x $y $y] xmin xmax ymin ymax
        }
        if {[llength $run]} { lappend runs $run }
    }

    set index 0
    foreach run $runs {
        set sx 0.0
        set sy 0.0
        foreach item $run {
            set sx [expr {$sx + [lindex $item 2]}]
            set sy [expr {$sy + [lindex $item 3]}]
        }
        set n [llength $run]
        set name "shared_${cell}_$index"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {int($sx / $n) - [$master getWidth] / 2}] \
            [expr {int($sy / $n) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm $port] connect $net
        foreach item $run {
            [lindex $item 1] connect $net
        }
        incr index
    }
    puts [format "tie cells %s: %d loads on %d cells before, %d cells now" \
        $cell [llength $keyed] $ties [llength $runs]]
}

foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    tie_share::share $cell $port $::env(TIE_FANOUT) $::env(TIE_SPAN)
}
global_connect
