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

# Placement
# The derivative's first placement (run record "The compact derivative",
# run 1) put 935,517 um2 of cells on 1,621,650 um2 of free rows, 57.7%, and
# the clock trees, hold cells and repairs after it added 18,400 um2 more.
# The target density counts them, so that they find room where they are
# put. The halos stay at 40 um: at that density the first layout routed
# with no overflow and at most 24% of any layer, and met setup by 0.87 ns.
export PLACE_DENSITY = 0.60

# Hold margin
# The global-route estimate read hold better than the sign-off's extraction
# by up to 0.095 ns on the first routed layout and 0.142 ns on the fourth
# (SRAM data inputs, fast corner), so the margin covers the larger.
export HOLD_SLACK_MARGIN = 0.15

# cfg_clk tree delay (cts_post.tcl)
# The first tree clocked the clk registers at 1.556 ns and the cfg_clk
# registers at 0.910 ns (slow corner). One sg13g2_dlygate4sd3_1 puts them
# 0.164 ns after the clk registers; the shorter sg13g2_dlygate4sd1_1 (0.47
# ns) would leave them about 0.18 ns before, so the longer cell stays.
export CFG_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1

# Road table
# Flush with the core's north edge, its south edge (the pin edge) lies 3.42
# um above a line of the global router's 7.2 um grid, and one track was
# over there at its address and control pins, which stand 0.51 um apart
# (run 2; a smaller Metal2 reserve did not change that edge's capacity, run
# 3). Lowered by 1.8 um, the pin edge lies 1.62 um above a grid line, as
# the 117.5 MHz grade's does.
export ROAD_TABLE_DROP = 1.8
