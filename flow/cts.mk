# Clock tree and timing repair (included by config.mk)

# Tree
# The kit's Liberty fanout limit of 8 holds on clock nets too, so a leaf
# cluster takes at most 8 sinks. CTS_MAX_SKEW (ns) bounds the tree's skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.2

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

# Repair
# Timing is repaired in POST_CTS_TCL, once the constraints have been read
# again against the tree. SDC_FILE is unset by then, so its path goes
# under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_post.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
# Hold is repaired to 0.13 ns, since routing and extraction take some
# 0.02 to 0.06 ns off the estimate at the SRAM data and address pins
export HOLD_SLACK_MARGIN = 0.13
