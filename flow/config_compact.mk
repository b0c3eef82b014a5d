# Layout settings of the compact derivative, over flow/config.mk

# The 117.5 MHz grade's constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/koyukuk_tfp_flow.sdc

# Floorplan
# Fixed in the specification ("The compact derivative"): 60% of release
# 1.2's netlist after scan replacement with its SRAMs, at 1.4:1, 3,972
# sites by 360 rows. The outline script only reports its own figure.
export FLOORPLAN_UTILIZATION = 60
export FROZEN_CORE_WIDTH = 1906.56
export FROZEN_CORE_HEIGHT = 1360.80

# Macros
# The north edge holds the channel column, the road table and the result
# buffer with 182 um to spare, so the road table stands one halo west of
# the result buffer instead of a fifth of the core from the west edge.
export ROAD_TABLE_GAP = $(MACRO_HALO)

# SRAM output registers at their pins (sram_registers.tcl), before the scan
# chains are stitched
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_post_compact.tcl
