# Functional ECO on the routed database of the base flow
#
# The netlist edits come from scripts/eco_cones.py (ECO_EDITS): new gates,
# their connections, and the register inputs to move onto them. The old
# cone behind each moved input is deleted once nothing reads it. Only the
# new gates are placed; every other cell keeps its place, the macros, pins,
# power grid and clock tree included. The changed nets are routed again
# incrementally, and hold at the moved inputs is mended with delay cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_new {}
set eco_moved {}
set eco_touched {}
array set eco_net {}

# Registers, latches, clock gates and macros bound the cones
set boundary_masters {^(sg13g2_s?df|sg13g2_dl[lh]|sg13g2_s?lgcp|sg13g2_slgcp|RM_)}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
        error "ECO: no instance $name in the layout"
    }
    return $inst
}

proc eco_pin_net {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "ECO: $name/$pin has no net"
    }
    return [$iterm getNet]
}

# The flow buffers every input port, and may add hold delay cells behind
# it: the logic reads the net at the end of that chain
proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm == "NULL"} {
        error "ECO: no port $port"
    }
    set net [$bterm getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc eco_gate {name cell output} {
    set master [$::db findMaster $cell]
    if {$master == "NULL"} {
        error "ECO: no master $cell"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_$output]
    [$inst findITerm $output] connect $net
    set ::eco_net($name) $net
    lappend ::eco_new $inst
    lappend ::eco_touched $net
}

proc eco_connect {name pin net} {
    [[eco_inst $name] findITerm $pin] connect $net
    lappend ::eco_touched $net
}

proc eco_move_pin {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend ::eco_old_nets $old
    lappend ::eco_touched $old $net
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_moved $iterm
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc is_boundary {inst} {
    return [regexp $::boundary_masters [[$inst getMaster] getName]]
}

# Old cones: the logic between the moved inputs and the registers, macros
# and ports before them
proc old_cone {nets} {
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver [net_driver $net]
        if {$driver == "NULL" || [is_boundary $driver] || [dict exists $seen [$driver getName]]} {
            continue
        }
        dict set seen [$driver getName] $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [dict values $seen]
}

proc unread {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# Edits
# Incremental global routing follows every net that the edits touch.
source $::env(FLOW_SETTINGS)/global_route_pre.tcl
remove_fillers
global_route -start_incremental

set eco_old_nets {}
source $::env(ECO_EDITS)
set old_cells [old_cone $eco_old_nets]

# Old gates that nothing reads any more, taken out until none is left
set removed {}
set pending $old_cells
while 1 {
    set kept {}
    set gone 0
    foreach inst $pending {
        if {[unread $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
                    lappend eco_touched [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            incr gone
        } else {
            lappend kept $inst
        }
    }
    set pending $kept
    if {$gone == 0} {
        break
    }
}
foreach net [lsort -unique $eco_touched] {
    if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $eco_new] gates added, [llength $removed] removed, [llength $eco_moved] inputs moved"

# Placement of the new gates
# Each new gate starts at the middle of the cells that it connects to, over
# nets of up to 16 pins, in three rounds so that chains of new gates
# follow their placed ends. Every other cell is locked while the new ones
# are legalized.
proc centre_of {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour == $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
set new_names [dict create]
foreach inst $eco_new {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set placed [$inst getName] 1
    }
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $eco_new {
        set centre [centre_of $inst $placed]
        if {$centre != {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $eco_new {
    if {[$inst getPlacementStatus] != "PLACED"} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Hold at the moved inputs
# The moved inputs lost the delay cells of their old cones. Each gets
# delay cells until its hold slack from the global routes meets the flow's
# margin at every corner.
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_SETTINGS)/eco_hold.tcl
lassign [eco_mend_hold $eco_moved $::env(HOLD_SLACK_MARGIN) $::env(ECO_DELAY_CELL) $::env(ECO_HOLD_CELLS)] hold_cells hold_nets
lappend eco_new {*}$hold_cells
lappend eco_touched {*}$hold_nets

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Routing of the changed nets
global_route -start_incremental
foreach net [lsort -unique $eco_touched] {
    if {[catch {$net getName}]} {
        continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: removed cells: [lsort $removed]"
