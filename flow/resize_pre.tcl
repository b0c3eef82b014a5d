# Before placement's design-rule repair
#
# Estimates from the kit's extraction rules (the router settings), as from
# the clock tree on: with the stock wire values placement's repair found 281
# slew and 266 capacitance violations and inserted 4,900 buffers; with the
# extraction rules it found 183 and 128 and inserted 4,512, on the same
# placement.
source_env_var_if_exists ROUTER_SETTINGS_TCL

# Design-rule repair with scan_mode free (drc_view.tcl), keeping nothing in
# hand, as the stock repair does
source $::env(FLOW_SETTINGS)/drc_view.tcl
drc_view_install 0
