# Layout settings of the banked 130 MHz grade, over flow/config.mk
# Outline, pins and power grid are those of the 117.5 MHz grade, so that
# the grade drops into its place on the chip.

# The 130 MHz grade's constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/koyukuk_tfp_130_flow.sdc

# Pins where the 117.5 MHz grade has them (pins_130.tcl); the table
# GRADE_PIN_TABLE comes from flow/grade130.mk
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/pins_130.tcl
export GRADE_PIN_TABLE

# SRAM output registers at their pins (sram_registers.tcl), before the scan
# chains are stitched
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_post_130.tcl

# Tie cells (ties.tcl)
# Neighbouring tied pins of the turned result buffer take different tie
# nets. Where two shared one, the router joined them with a jog between the
# pins that ended 0.04 um from pin metal that the kit's LEF view does not
# draw, a Metal2 notch at sign-off (runs 1 and 3).
export TIE_ALTERNATE_MACROS = ^u_result_out[./]u_buffer_ram

# Repair
# Setup keeps the 130 MHz grade's margin.
export SETUP_SLACK_MARGIN = 0.3
# The global-route estimate read hold up to 0.118 ns better than the
# sign-off's extraction on the grade's first layout (SRAM data and enable
# inputs, fast corner), so the margin covers that.
export HOLD_SLACK_MARGIN = 0.13

# cfg_clk tree delay (cts_post.tcl)
# On the first tree one sg13g2_dlygate4sd1_1 put the cfg_clk registers
# 0.077 ns after the clk registers, where sg13g2_dlygate4sd3_1 (0.91 ns)
# would leave them about 0.42 ns after. On later trees the cell's delay grew
# with the root's load (0.84 to 0.86 ns), and the flow leaves it out where
# it would part the trees further.
export CFG_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1

# Floorplan
# The core is the 117.5 MHz grade's. Its eleven SRAMs fill 49.3% of it with
# the logic at the floorplan (specification, "The banked 130 MHz grade").
export FLOORPLAN_UTILIZATION = 49.3

# Macros
# Each 512x64 table is a stack of two banks with a channel between them
# (macros_banked.tcl). The channel holds five rows between the halos for the
# tables' read registers, their bank selects and the banks' tie cells.
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros_banked.tcl
export STACK_CHANNEL_ROWS = 5
export BANK_FACING = channel

# TopMetal1 straps' gap of the two grades, which the result buffer stands in
export STRAP_GAP_X0 = 1998.98
export STRAP_GAP_Y0 = 461.83
export STRAP_GAP_Y1 = 1329.59

# Power grid
# The grades' grid, with the 117.5 MHz grade's TopMetal1 straps exactly
# (pdn_banked.tcl); GRADE_STRAP_TABLE comes from flow/banked.mk
export PDN_TCL = $(FLOW_SETTINGS)/pdn_banked.tcl
export GRADE_STRAP_TABLE
