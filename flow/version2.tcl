# Revision 2 on release 1.7's routed database, in metal alone
#
# scripts/version2_plan.py found the nets and spare cells of the change
# (VERSION2_EDITS). No cell is placed, moved or removed: the edits only
# reconnect spare pins and create the new nets. This session writes the
# patched DEF and the nets to route; flow/spares_route.tcl routes them with
# every other net held.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VERSION2_START).odb $::env(VERSION2_START).sdc

set block [ord::get_db_block]
set version2_changed [dict create]
set cells_before [llength [$block getInsts]]

proc version2_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
        error "VERSION2: no instance $name in the layout"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        error "VERSION2: no pin $name/$pin"
    }
    return $iterm
}

proc version2_net {name driver pin} {
    if {[$::block findNet $name] != "NULL"} {
        error "VERSION2: net $name exists already"
    }
    set iterm [version2_iterm $driver $pin]
    if {[$iterm getNet] != "NULL"} {
        error "VERSION2: $driver/$pin drives [[$iterm getNet] getName] already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    $iterm connect $net
    dict set ::version2_changed $name 1
}

# The database keeps the DEF's escapes in net names; the plan reads names
# from the netlist, without them
proc version2_find_net {name} {
    set net [$::block findNet $name]
    if {$net == "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# A pin leaves the net that the plan read and joins another
proc version2_move {name pin old new} {
    set iterm [version2_iterm $name $pin]
    set net [$iterm getNet]
    if {$net == "NULL" || [string map {\\ {}} [$net getName]] ne $old} {
        error "VERSION2: $name/$pin is not on $old"
    }
    set target [version2_find_net $new]
    if {$target == "NULL"} {
        error "VERSION2: no net $new"
    }
    foreach changed [list $net $target] {
        $changed setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $target
    dict set ::version2_changed [$net getName] 1
    dict set ::version2_changed [$target getName] 1
}

source $::env(VERSION2_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "VERSION2: the edits changed the number of cells"
}
puts "VERSION2: [dict size $version2_changed] nets changed"

# Nets to route, without wires
set routed [open $::env(VERSION2_ROUTE_NETS) w]
foreach name [lsort [dict keys $version2_changed]] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
        error "VERSION2: no net $name"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $routed $name
}
close $routed

write_def $::env(RESULTS_DIR)/5_4_version2_patched.def
