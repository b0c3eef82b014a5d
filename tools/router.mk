# Router options behind the layout settings (included by flow/config.mk)

ROUTER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Clock tree
# CTS_ARGS replaces the flow's own options, so the cluster size is repeated
# here. laypnr bounds skew only when asked (-max_skew), else it spends skew
# on timing. CTS_BUF_DISTANCE is left out: laypnr raised it to 151 um
# (CTS-0916), and the cap still gave a clk tree 29 to 33 cells deep with
# 2.5 ns of latency on this block. -max_slew passes the flow's slew aim at
# the register clock pins; without it laypnr aims at the libraries' pace
# (LPN-0154: 93.6 ps here).
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) \
	-max_slew $(CTS_MAX_SLEW)

# Settings kept in the database from the clock tree on
export ROUTER_SETTINGS_TCL = $(ROUTER_DIR)/router_settings.tcl
