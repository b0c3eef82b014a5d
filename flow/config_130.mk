# Layout settings of the 130 MHz grade, over flow/config.mk
# Outline, macros, pins and power grid stay those of the 117.5 MHz grade, so
# that the grade drops into its place on the chip.

# Pins where the 117.5 MHz grade has them (pins_130.tcl); the table
# GRADE_PIN_TABLE comes from flow/grade130.mk
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/pins_130.tcl
export GRADE_PIN_TABLE

# SRAM output registers at their pins (sram_registers.tcl), before the scan
# chains are stitched
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_post_130.tcl

# Repair
# Setup read 0.26 ns better at global route than at sign-off on the grade's
# first layout (+0.217 against -0.043 ns), on a multiplier output with a
# long wire, so repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 0.3
# The global-route estimate read hold up to 0.169 ns better than sign-off's
# extraction on the grade's first layout (the coordinate table's data
# inputs, scripts/hold_correlation.py), so the margin covers that.
export HOLD_SLACK_MARGIN = 0.17

# cfg_clk tree delay (cts_post.tcl)
# The grade's clk tree is shallower than the 117.5 MHz grade's (its
# registers at 1.43 ns against 1.81 at the slow corner), so the gap to the
# cfg_clk registers is 0.42 ns, and the delay cell of flow/cts.mk (0.91 ns)
# clocked them 0.49 ns after the clk registers. A shorter cell closes it.
export CFG_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
