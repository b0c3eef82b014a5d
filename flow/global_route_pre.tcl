# Before global routing

source_env_var_if_exists ROUTER_SETTINGS_TCL
# Layers as at the floorplan. The capacity reserve is smaller than the one
# that placement plans with (fastroute.tcl): with 0.65 on Metal2 the logic
# band overflowed the reserve by 35,000 tracks while every edge still had
# free tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Design-rule repair with scan_mode free (drc_view.tcl). It keeps a fifth of
# each limit in hand, since the routed wires come out longer than the
# global route's: the SRAM enables (slew limit 0.38 ns) reached 0.42 to
# 0.46 ns on release 1.0's global route before repair.
source $::env(FLOW_SETTINGS)/drc_view.tcl
drc_view_install $::env(ROUTE_DRC_MARGIN)
