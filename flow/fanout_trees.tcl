# Fanout trees of scan_en and the two resets, built once after placement
#
# scan_en is held constant in both sign-off modes and switches only between
# shift and capture at the shift rate, and each reset is bounded by its
# reset_bound, yet repairs at the functional period built these nets in
# three rounds (floorplan, placement, global route) to about twice the
# buffers of a plain fanout tree. Here each net gets one tree: its loads are
# sorted along a Hilbert curve over the core and cut into runs of at most
# TREE_FANOUT, each run gets a buffer at its centre, and the buffers are
# grouped the same way up to the root. The nets of the tree are marked
# dont_touch, so that later repairs (crosstalk cures, fanout and slew
# repair, hold padding) leave them as built; every cell is sized for its
# load here.
#
# Sourced from the hook after the first global placement, so that every
# load has a place. Names: TREE_NETS lists each tree's root as
#   port:NAME      the net behind the port's input buffer
#   driver:INST    the output net of instance INST

source $::env(FLOW_SETTINGS)/hilbert.tcl

namespace eval fanout_tree {
    # Rough capacitance of a wire (pF per um) and of an input pin (pF), from
    # the flow's estimates on this block (a net of 8 scan enables spanning
    # 84 um read 0.015 pF of wire and 0.035 pF of pins)
    variable wire_cap 0.0002
    variable pin_cap 0.0045
    # Buffers by the load each drives with an output slew near 0.5 ns at
    # the slow corner (a sg13g2_buf_1 gave 0.33 ns into 0.05 pF)
    variable buffers {
        sg13g2_buf_1 0.07
        sg13g2_buf_2 0.14
        sg13g2_buf_4 0.28
        sg13g2_buf_8 0.56
        sg13g2_buf_16 1.1
    }
}

proc fanout_tree::is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc fanout_tree::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Root net of a tree from its TREE_NETS entry
proc fanout_tree::root_net {entry} {
    set block [ord::get_db_block]
    lassign [split $entry :] kind name
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { utl::error FLW 40 "no port $name for a fanout tree" }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { return [[$inst getFirstOutput] getNet] }
        }
        utl::error FLW 41 "port $name has no input buffer"
    } elseif {$kind eq "driver"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 42 "no instance $name for a fanout tree" }
        # The driver may reach the loads through inverters and buffers of
        # synthesis (the core reset passes four inverters, and two of them
        # also feed logic): the tree goes on the net of that network with
        # the most loads.
        set best [[$inst getFirstOutput] getNet]
        set best_loads 0
        set nets [list $best]
        for {set i 0} {$i < [llength $nets]} {incr i} {
            set net [lindex $nets $i]
            set count 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr count
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
                    set next [[$load getFirstOutput] getNet]
                    if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} { lappend nets $next }
                }
            }
            if {$count > $best_loads} {
                set best $net
                set best_loads $count
            }
        }
        set net $best
        return $net
    }
    utl::error FLW 43 "fanout tree entry $entry is neither port:NAME nor driver:INST"
}

# Loads of a net behind any buffers on it, and those buffers
proc fanout_tree::loads_behind {root} {
    set loads {}
    set buffers {}
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# Load of a star from the centre of a box of pins: the box's half-perimeter
# times a Steiner factor of wire, and the pins
proc fanout_tree::star_load {pins xmin xmax ymin ymax} {
    variable wire_cap
    variable pin_cap
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire [expr {1.5 * (($xmax - $xmin) + ($ymax - $ymin)) / double($dbu)}]
    return [expr {$pins * $pin_cap + $wire * $wire_cap}]
}

proc fanout_tree::pick_buffer {load} {
    variable buffers
    foreach {cell limit} $buffers {
        if {$load <= $limit} { return $cell }
    }
    return $cell
}

# Builds the tree on one root net; returns the number of buffers and levels.
# With keep, the tree's nets are marked dont_touch; with follow, buffers
# already on the net are taken out first.
proc fanout_tree::build {root fanout prefix {keep 1} {follow 1}} {
    set block [ord::get_db_block]

    if {$follow} {
        lassign [loads_behind $root] loads old
    } else {
        set loads {}
        set old {}
        foreach iterm [$root getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
    }
    # the old buffers go, their loads hang on the root for now
    foreach inst $old {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }

    # items: {iterm x y}
    set items {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $iterm $x $y]
    }
    set count 0
    set level 0
    while {[llength $items] > $fanout} {
        incr level
        set keyed {}
        foreach item $items {
            lassign $item iterm x y
            lappend keyed [list [hilbert::key $x $y] $item]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set total [llength $keyed]
        set groups [expr {($total + $fanout - 1) / $fanout}]
        set next {}
        set start 0
        for {set g 0} {$g < $groups} {incr g} {
            set end [expr {($g + 1) * $total / $groups}]
            set members [lrange $keyed $start [expr {$end - 1}]]
            set start $end
            set sx 0.0
            set sy 0.0
            set xmin 1e18
            set xmax -1e18
            set ymin 1e18
            set ymax -1e18
            foreach member $members {
                lassign [lindex $member 1] iterm x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                set xmin [expr {min($xmin, $x)}]
                set xmax [expr {max($xmax, $x)}]
                set ymin [expr {min($ymin, $y)}]
                set ymax [expr {max($ymax, $y)}]
            }
            set n [llength $members]
            set cx [expr {int($sx / $n)}]
            set cy [expr {int($sy / $n)}]
            set cell [pick_buffer [star_load $n $xmin $xmax $ymin $ymax]]
            set master [[ord::get_db] findMaster $cell]
            set name "${prefix}_l${level}_$g"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm X] connect $net
            foreach member $members {
                set iterm [lindex $member 1 0]
                $iterm disconnect
                $iterm connect $net
            }
            if {$keep} { $net setDoNotTouch 1 }
            set input [$inst findITerm A]
            $input connect $root
            lappend next [list $input $cx $cy]
            incr count
        }
        set items $next
    }
    if {$keep} { $root setDoNotTouch 1 }
    return [list $count $level]
}

# A reset tree's root driver comes from synthesis and may be too weak for
# the wire to the tree's top level (an inverter of drive 1 on the core reset
# missed its capacitance limit at global route), so it is upsized within its
# kind to drive that load as a tree buffer would, and never downsized. A
# port's input buffer is left as the flow sized it.
proc fanout_tree::size_driver {root} {
    set driver [driver $root]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf)_([0-9]+)$} $master -> kind size]} { return "" }
    lassign [$driver getAvgXY] found xmin ymin
    if {!$found} { return "" }
    set xmax $xmin
    set ymax $ymin
    set pins 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr pins
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set xmin [expr {min($xmin, $x)}]
        set xmax [expr {max($xmax, $x)}]
        set ymin [expr {min($ymin, $y)}]
        set ymax [expr {max($ymax, $y)}]
    }
    regexp {_([0-9]+)$} [pick_buffer [star_load $pins $xmin $xmax $ymin $ymax]] -> need
    if {$need <= $size} { return "" }
    set cell sg13g2_${kind}_$need
    $inst swapMaster [[ord::get_db] findMaster $cell]
    return "[$inst getName] $master -> $cell"
}

# Nets of the data path with more loads than the fanout limit: every signal
# net that is not a clock (no clock port or clock gate drives it, and it
# reaches no clock pin), not a tie, not dont_touch and not at a port
proc fanout_tree::data_nets {fanout} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set driver [driver $net]
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]] || [[$driver getMTerm] getName] eq "GCLK"} continue
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE}} {
                set clock 1
            }
        }
        if {!$clock && $loads > $fanout} { lappend nets $net }
    }
    return $nets
}

proc fanout_tree::build_all {} {
    set fanout $::env(TREE_FANOUT)
    foreach entry $::env(TREE_NETS) {
        set root [root_net $entry]
        set name [lindex [split $entry :] 1]
        set prefix "tree_[regsub -all {[^A-Za-z0-9]} $name _]"
        lassign [loads_behind $root] loads old
        set before [llength $old]
        lassign [build $root $fanout $prefix] count levels
        puts [format "fanout tree %s: %d loads, %d buffers before, %d in %d levels" \
            $entry [llength $loads] $before $count $levels]
        if {[string match driver:* $entry]} {
            set sized [size_driver $root]
            if {$sized ne ""} { puts "fanout tree $entry: driver $sized" }
        }
    }
    # The data path's nets get plain trees too, which timing repair may
    # still change; without them placement's repair built its own trees on
    # these nets with about a fifth more cells than a tree of the fanout
    # limit needs.
    if {$::env(TREE_DATA_NETS)} {
        set total 0
        set nets [data_nets $fanout]
        set index 0
        foreach net $nets {
            lassign [build $net $fanout "tree_data$index" 0 0] count levels
            incr total $count
            incr index
        }
        puts "fanout trees of the data path: [llength $nets] nets, $total buffers"
    }
    global_connect
}

fanout_tree::build_all
