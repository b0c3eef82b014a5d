# Spare-cell islands on the routed database of release 1.2
#
# scripts/spare_plan.py chose the places, the ties and the reset and scan_en
# loads that move behind each island's buffers (SPARE_EDITS). No start cell
# moves: only fill is taken out where an island cell goes. This session
# writes the patched DEF and the nets to route (the tie nets, the buffers'
# outputs and the split leaf nets); flow/spares_route.tcl routes them with
# every other net held.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_START).odb $::env(SPARE_START).sdc

set db [ord::get_db]
set block [ord::get_db_block]
set spare_cells {}
set spare_nets {}
set spare_touched {}
set spare_fill_removed 0
array set spare_orient {N R0 FS MX}

proc spare_inst {name} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
        error "SPARES: no instance $name in the layout"
    }
    return $inst
}

proc spare_cell {name master x y orient fills} {
    foreach fill $fills {
        set inst [$::block findInst $fill]
        if {$inst != "NULL"} {
            if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
                error "SPARES: $fill is not a fill cell"
            }
            odb::dbInst_destroy $inst
            incr ::spare_fill_removed
        } elseif {![dict exists $::spare_fills_gone $fill]} {
            error "SPARES: no fill cell $fill"
        }
        dict set ::spare_fills_gone $fill 1
    }
    set cell [$::db findMaster $master]
    if {$cell == "NULL"} {
        error "SPARES: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient $::spare_orient($orient)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::spare_cells $inst
}

proc spare_connect {net pins} {
    foreach pin $pins {
        lassign [split $pin /] name terminal
        set iterm [[spare_inst $name] findITerm $terminal]
        if {$iterm == "NULL"} {
            error "SPARES: no pin $pin"
        }
        $iterm connect $net
    }
}

proc spare_tie {name output loads} {
    if {[llength $loads] == 0} {
        return
    }
    set net [odb::dbNet_create $::block ${name}_net]
    [[spare_inst $name] findITerm $output] connect $net
    spare_connect $net $loads
    lappend ::spare_nets $net
}

# The moved load and the island's flops take the buffer's output; the leaf
# net keeps its count, with the buffer's input in place of the load
proc spare_split {leaf load pin buffer flops} {
    set net [$::block findNet $leaf]
    if {$net == "NULL"} {
        error "SPARES: no net $leaf"
    }
    set iterm [[spare_inst $load] findITerm $pin]
    if {[$iterm getNet] != $net} {
        error "SPARES: $load/$pin is not on $leaf"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    [[spare_inst $buffer] findITerm A] connect $net
    set split [odb::dbNet_create $::block ${buffer}_net]
    $split setSigType SIGNAL
    [[spare_inst $buffer] findITerm X] connect $split
    $iterm connect $split
    spare_connect $split $flops
    $net setDoNotTouch 1
    $split setDoNotTouch 1
    lappend ::spare_nets $split
    lappend ::spare_touched $net
}

# Edits
set spare_fills_gone [dict create]
source $::env(SPARE_EDITS)
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
global_connect
puts "SPARES: [llength $spare_cells] cells added, $spare_fill_removed fill cells removed,\
    [llength $spare_nets] new nets, [llength [lsort -unique $spare_touched]] leaf nets split"

# Nets to route: the new ones and the split leaves, without wires
set routed [open $::env(SPARE_ROUTE_NETS) w]
foreach net [lsort -unique [concat $spare_nets $spare_touched]] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $routed [$net getName]
}
close $routed

write_def $::env(RESULTS_DIR)/5_4_spares_patched.def
