# Clock tree and timing repair (included by config.mk)

# Tree
# The kit's Liberty fanout limit of 8 holds on clock nets too, so a leaf
# cluster takes at most 8 sinks. CTS_MAX_SKEW (ns) bounds the tree's skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.2
# Slew (ns, slow corner) that the tree aims at on the register clock pins.
# The sign-off's limit is 150 ps at the typical corner, where this tree's
# edges are about two thirds of the slow corner's. Left to the library's
# pace the tree aimed at 94 ps at the slow corner and reached 74 ps at the
# typical one, with large buffers: clock power at full load 18.8 mW of the
# standard cells' 43.7. Aimed at 160 ps it takes mostly sg13g2_buf_2 and
# costs 14.8 mW.
export CTS_MAX_SLEW = 0.16

# SRAM clocks
# The SRAM clock pins come off the tree before it is built and go back on
# an earlier net of their unit's tree, so that they are clocked about
# SRAM_CLOCK_LEAD ns (up to SRAM_CLOCK_WINDOW more) before the unit's
# registers. SRAM_CLOCK_DELAY is what the buffer and the wire to the SRAM
# add, 0.19 to 0.28 ns at the slow corner on the first tree of this block.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/cts_pre.tcl
export SRAM_CLOCK_LEAD = 0.3
export SRAM_CLOCK_WINDOW = 0.15
export SRAM_CLOCK_DELAY = 0.25
export SRAM_CLOCK_BUFFER = sg13g2_buf_4

# cfg_clk tree delay (cts_post.tcl)
# Delay cells at the cfg_clk root, so that its registers are clocked with
# clk's and the crossings between the two need no hold padding
export CFG_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CFG_CLOCK_DELAY_MIN_GAP = 0.3
export CFG_CLOCK_DELAY_MAX = 4

# Repair
# Timing is repaired in POST_CTS_TCL, once the constraints have been read
# again against the tree. SDC_FILE is unset by then, so its path goes
# under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_post.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
# Hold margin, from the flow's estimate against extraction on the hold
# endpoints (scripts/hold_endpoints.tcl, scripts/hold_correlation.py; run
# record "Area and power recovery"). On release 1.0's layout, at the fast
# corner, the global-route estimate read hold slack higher than sign-off's
# extraction by up to 0.112 ns at SRAM data inputs, 0.067 at output ports,
# 0.060 at scan inputs and 0.102 at one data input (median 0.005). The
# margin covers the largest of these. On release 1.1's layout the gap
# reached 0.147 ns at the coordinate table's data inputs, none of them near
# the margin (sign-off +0.063 ns there); a margin of 0.15 would cost 920
# hold cells, so sign-off's hold check guards those inputs. The repair
# after the tree keeps the same margin: with 0 there and this margin at
# global route only, a layout took 603 hold cells instead of 579.
export HOLD_SLACK_MARGIN = 0.12
