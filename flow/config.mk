# Layout settings of koyukuk_tfp for the ORFS makefile (DESIGN_CONFIG)

export DESIGN_NAME = koyukuk_tfp
export PLATFORM = ihp-sg13g2

export FLOW_SETTINGS := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS)/..)

# Netlist and constraints
# The netlist comes from synthesis ahead of this makefile, as 1_2_yosys.v.
export SDC_FILE = $(PROJECT_ROOT)/constraints/koyukuk_tfp$(if $(GRADE),_$(GRADE))_flow.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# SRAMs at three corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = $(SRAM_MACROS)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.4
# Fixed at RTL freeze (commit 7d759f2): 46% of the frozen netlist at 1.4:1
export FROZEN_CORE_WIDTH = 2177.76
export FROZEN_CORE_HEIGHT = 1557.36
export CORE_MARGIN = 10.08
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS)/outline.tcl
export MAKE_TRACKS = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_replace.tcl

# Synthesis's buffers go at the floorplan, before any repair: the trees of
# scan_en and the resets are built after placement (fanout_trees.tcl), and
# placement's repair buffers the other nets for their real places
export REMOVE_ABC_BUFFERS = 1

# Macros and pins
export MACRO_HALO = 40
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL_LIMIT = 200
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
# Pins by side next to the macros (pins.tcl); a layout that must keep the
# 117.5 MHz grade's pins gets that grade's pin table as GRADE_PIN_TABLE and
# places each pin from it (pins_130.tcl)
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/$(if $(GRADE_PIN_TABLE),pins_130.tcl,pins.tcl)
export TAPCELL_TCL = $(FLOW_SETTINGS)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl

# Placement
# Timing-driven placement stays off while scan is edited into the
# database between the placement steps.
# The density is near the standard cells' share of the free core (about
# 0.4), so that the logic spreads instead of packing the middle of the core.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Scan stitching, after the first global placement
export SCAN_CHAIN_COUNT = 8
export SCAN_CONFIG_CHAINS = 7
export SCAN_BAND_HEIGHT = 60
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_post.tcl

# Fanout trees of scan_en and the resets (fanout_trees.tcl), built once
# after the chains are stitched. The fanout is the kit's Liberty limit
# (default_max_fanout 8), which sign-off checks on every net.
export TREE_NETS = port:scan_en driver:u_rst_sync_core.u_bypass driver:u_rst_sync_cfg.u_bypass
export TREE_FANOUT = 8
# Plain trees on the data path's nets over the fanout limit too (1), tried
# and left off: placement's repair then added 1,611 buffers on top of the
# 3,206 of these trees, about 694 added cells more than without them (run
# record "Area and power recovery", run B)
export TREE_DATA_NETS = 0

# Placement's design-rule repair with scan_mode free (drc_view.tcl), then
# shared tie cells (ties.tcl)
export PRE_RESIZE_TCL = $(FLOW_SETTINGS)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)/ties.tcl
export TIE_FANOUT = 8
export TIE_SPAN = 120

# Clock tree, routing and the router's own options
# They stand in files of their own, so that a change there restarts the
# flow at the clock tree or at global routing, not at the floorplan.
include $(FLOW_SETTINGS)/cts.mk
include $(FLOW_SETTINGS)/route.mk
include $(PROJECT_ROOT)/tools/router.mk

# A grade's own settings, over those above
ifneq ($(GRADE),)
include $(FLOW_SETTINGS)/config_$(GRADE).mk
endif
