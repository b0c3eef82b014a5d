# Routing of the nets that a metal stage changed, with every other net held
#
# The router rips up neighbours of new wires and moves clock trunks even
# when their wires are FIXED, so the held nets are made special here: their
# shapes become special wires that it can only avoid. This session works on
# the patched DEF, not on the database, and only the routed nets' wiring is
# kept from it (scripts/splice_routes.py). The spare stage and revision 2
# use it, each with its own files (ROUTE_PATCHED_DEF, ROUTE_NETS,
# ROUTE_DRC, ROUTE_ROUTED_DEF) and log tag (ROUTE_TAG).

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_PATCHED_DEF)

set block [ord::get_db_block]
set to_route [dict create]
set nets_file [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $nets_file]] "\n"] {
    dict set to_route $name 1
}
close $nets_file

# Held nets as special wires
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $to_route [$net getName]] || $wire == "NULL" || [$net isSpecial]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            # A special wire of odd width and height can't be written to DEF:
            # such patches grow by one unit, which only this session sees
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {($x1 - [$shape xMin]) % 2 && ($y1 - [$shape yMin]) % 2} {
                incr x1
                incr y1
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 $y1 NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "$::env(ROUTE_TAG): $held nets held as special wires ($shapes shapes), [dict size $to_route] to route"

# Layers and capacity as in flow/global_route_pre.tcl, which also installs
# timing repairs that need the libraries
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1

write_def $::env(ROUTE_ROUTED_DEF)
