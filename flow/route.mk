# Routing, fill and the final stage (included by config.mk)

# Global route
# Share of each layer's tracks kept back from global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route_pre.tcl
# Share (percent) of each slew and capacitance limit that global route's
# design-rule repair keeps in hand (drc_view.tcl)
export ROUTE_DRC_MARGIN = 20
# The last overflows (243 and then 63 tracks) lay in wires crossing the west
# column at mid-height, away from pin-dense cells, so less is held back on
# Metal2 and Metal3 than the stock reserve.
export ROUTE_ADJUST_METAL2 = 0.35
export ROUTE_ADJUST_METAL3 = 0.25
# The overflow left after that (47 tracks) was all on vertical edges along the
# core's mid-height in the west half, where the north and south channels'
# wires cross, so Metal4 keeps a smaller reserve too.
export ROUTE_ADJUST_UPPER = 0.05
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/detail_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells
# Plain fill only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_SETTINGS)/fill_post.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_post.tcl
