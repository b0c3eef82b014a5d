# Layout flow from synthesis to GDS, with its checks
# The including makefile gives RTL_FILES (the design's sources in order).

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
FLOW_BUILD = $(abspath $(BUILD))/flow
FLOW_THREADS ?= 8
RTL_FILES ?=

GRADE ?=
grade_tag = $(if $(GRADE),_$(GRADE))
# A grade with constraints of its own names them (constraints/koyukuk_tfp_GRADE_*.sdc);
# the compact derivative has the 117.5 MHz grade's (SDC_GRADE empty)
SDC_GRADE ?= $(GRADE)
sdc_tag = $(if $(SDC_GRADE),_$(SDC_GRADE))
FLOW_SDC = $(FLOW_ROOT)/constraints/koyukuk_tfp$(sdc_tag)_flow.sdc
FUNC_SDC = $(FLOW_ROOT)/constraints/koyukuk_tfp$(sdc_tag)_func.sdc
SIGNOFF_CONFIG ?= signoff/koyukuk_tfp$(grade_tag).toml
FLOW_SDC_FILES = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/config.mk $(addprefix $(FLOW_ROOT)/flow/,outline.tcl scan_cells.tcl \
	scan_replace.tcl tracks.tcl fastroute.tcl macros.tcl macro_places.tcl macro_channels.tcl pins.tcl tapcell.tcl pdn.tcl scan_stitch.tcl \
	global_place_post.tcl fanout_trees.tcl ties.tcl hilbert.tcl resize_pre.tcl drc_view.tcl) \
	$(if $(GRADE),$(wildcard $(addprefix $(FLOW_ROOT)/flow/,config$(grade_tag).mk global_place_post$(grade_tag).tcl \
		pins$(grade_tag).tcl)) $(FLOW_ROOT)/flow/sram_registers.tcl $(GRADE_PIN_TABLE)) \
	$(if $(GRADE_PIN_TABLE),$(FLOW_ROOT)/flow/pins_130.tcl $(GRADE_PIN_TABLE)) \
	$(GRADE_FLOW_SCRIPTS) $(GRADE_STRAP_TABLE)
CTS_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,cts.mk cts_pre.tcl cts_post.tcl stage_report.tcl drc_view.tcl) \
	$(FLOW_ROOT)/tools/router.mk $(FLOW_ROOT)/tools/router_settings.tcl
ROUTE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk fastroute.tcl global_route_pre.tcl global_route_post.tcl \
	detail_route_post.tcl fill_post.tcl stage_report.tcl drc_view.tcl ties.tcl hilbert.tcl)
FINAL_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk final_post.tcl stage_report.tcl)
RTL_FILE_LIST = $(FLOW_BUILD)/rtl_files.f
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/koyukuk_tfp.v

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/koyukuk_tfp/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
CHECK_DIR = $(FLOW_BUILD)/checks
PLACED_DEF = $(CHECK_DIR)/placed.def

.PHONY: flow-synth flow-place flow-checks flow-early flow-picture flow-equivalence flow-ci floorplan-check floorplan-check-test \
	flow-cts flow-global-route flow-route flow-gds flow-route-picture

# Source list, rewritten only when it changes
$(RTL_FILE_LIST): FORCE
	@test -n "$(RTL_FILES)" || (echo "RTL_FILES is empty"; exit 1)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# Copy of rtl/ with patches applied in order, for the ECO and the grades:
# $(call patched_rtl,FOLDER,PATCHES[,FILES[,FOLDERS]]), where FILES are new
# sources that go into the copy's rtl/ after the patches, and FOLDERS are
# copied beside rtl/ for patches of their own (a revision's bench)
define patched_rtl
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(FLOW_ROOT)/rtl $(addprefix $(FLOW_ROOT)/,$(4)) $(1)/
	for patch in $(2); do \
		patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	$(if $(3),cp $(3) $(1)/rtl/)
endef

flow-synth: $(SYNTH_NETLIST)

# Placement
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D) && cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC_FILES)
	mkdir -p $(@D) && echo "source $(FLOW_SDC)" > $@

# The ORFS makefile does not follow every hook, so placement starts over
# from the floorplan whenever a netlist, constraint or script changes.
# The flow keeps its own 1_synth.odb from an older netlist unless it goes.
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(FLOW_SCRIPTS)
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan clean_place
	$(ORFS) place

flow-place: $(ORFS_RESULTS)/3_place.odb

# Clock tree, routing and GDS
# Each stage starts from the results of the one before through the ORFS
# per-stage targets, so a change restarts the flow only where it bites.
# The settings of each stage are in its own files (CTS_SCRIPTS and so on).
$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) clean_cts
	$(ORFS) do-cts

flow-cts: $(ORFS_RESULTS)/4_cts.odb

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

# Detailed routing starts only from a global route without overflow, with
# setup slack at both corners above ROUTE_SETUP_LIMIT (ns), hold met and no
# pin over a slew, capacitance or fanout limit (read with scan_mode free).
ROUTE_SETUP_LIMIT ?= -0.1
ROUTE_OVERFLOW_LIMIT ?= 0
GRT_CHECK = $(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/base/5_1_grt_check.txt
$(GRT_CHECK): $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_ROOT)/scripts/check_global_route.py $(FLOW_ROOT)/scripts/congestion_map.py
	python3 $(FLOW_ROOT)/scripts/congestion_map.py --def $(ORFS_RESULTS)/5_1_grt.def \
		$(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/base/congestion.rpt $(FLOW_BUILD)/congestion.png
	python3 $(FLOW_ROOT)/scripts/check_global_route.py --setup-limit $(ROUTE_SETUP_LIMIT) \
		--overflow-limit $(ROUTE_OVERFLOW_LIMIT) \
		--log $(ORFS_WORK)/logs/ihp-sg13g2/koyukuk_tfp/base/5_1_grt.log \
		--slack $(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/base/5_1_grt_slack.txt \
		--limits $(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/base/5_1_grt_limits.txt > $@.new
	mv $@.new $@

flow-global-route: $(GRT_CHECK)

# The gate on made-up reports: a good set and five faulty ones
.PHONY: flow-global-route-check-test
flow-global-route-check-test:
	bash $(FLOW_ROOT)/tests/flow/test_check_global_route.sh $(FLOW_BUILD)/global_route_check_test

$(ORFS_RESULTS)/5_route.odb: $(GRT_CHECK)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-route: $(ORFS_RESULTS)/5_route.odb

FINAL_DEF = $(ORFS_RESULTS)/6_final.def
FINAL_GDS = $(ORFS_RESULTS)/6_final.gds

# The release layout: revision 2 (flow/version2.mk) on the spare-cell
# islands (flow/spares.mk) on the ECO (flow/eco.mk) on the base flow's
# final stage, or a grade's own final variant
RELEASE_VARIANT ?= version2
RELEASE_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/koyukuk_tfp/$(RELEASE_VARIANT)
RELEASE_DEF = $(RELEASE_RESULTS)/6_final.def
RELEASE_GDS = $(RELEASE_RESULTS)/6_final.gds

$(FINAL_DEF): $(ORFS_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(ORFS) clean_finish
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds

flow-gds: $(FINAL_GDS)

# IR-drop feed points of the sign-off configuration, one on each supply
# pin of the routed block under each TopMetal2 pair of the chip
# (scripts/power_sources.py); power-sources writes them, the check compares
POWER_SOURCES = python3 $(FLOW_ROOT)/scripts/power_sources.py --def $(RELEASE_DEF) \
	--config $(FLOW_ROOT)/$(SIGNOFF_CONFIG) --first 90 --pitch 180

.PHONY: power-sources power-sources-check power-sources-check-test
power-sources: $(RELEASE_DEF)
	$(POWER_SOURCES)

power-sources-check: $(RELEASE_DEF)
	$(POWER_SOURCES) --check

power-sources-check-test: $(RELEASE_DEF)
	bash $(FLOW_ROOT)/tests/flow/test_power_sources.sh $(RELEASE_DEF) $(FLOW_ROOT)/$(SIGNOFF_CONFIG) \
		$(FLOW_BUILD)/power_sources_test

# Cells that the flow adds over synthesis, by the step that made them
# (scripts/added_cells.py)
.PHONY: flow-added-cells flow-hold-cells flow-hold-correlation
flow-added-cells: $(FINAL_DEF)
	python3 $(FLOW_ROOT)/scripts/added_cells.py --synth $(SYNTH_NETLIST) --def $(FINAL_DEF) \
		| tee $(FLOW_BUILD)/added_cells.txt

# Which crossings and corners the hold cells serve, on the global-routed
# stage (scripts/hold_cells.tcl)
flow-hold-cells: $(ORFS_RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells \
		HOLD_CELLS_OUT=$(FLOW_BUILD)/hold_cells.tsv > $(FLOW_BUILD)/hold_cells.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/hold_cells.log; exit 1)
	cat $(FLOW_BUILD)/hold_cells.tsv

# Hold slack of the global-route estimate against sign-off's extraction
# (scripts/hold_endpoints.tcl, scripts/hold_correlation.py), after a
# sign-off run has left its parasitics in the sign-off folder (for the
# 117.5 MHz grade, that of release 1.2's layout, which differs from the
# base's only at the ECO)
HOLD_CORRELATION_DIR = $(FLOW_BUILD)/hold_correlation
SIGNOFF_PARASITICS = $(abspath $(SIGNOFF_OUT))/parasitics
flow-hold-correlation: $(ORFS_RESULTS)/5_1_grt.odb $(FINAL_DEF)
	@test -f $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef || (echo "no sign-off parasitics in $(SIGNOFF_PARASITICS)"; exit 1)
	rm -rf $(HOLD_CORRELATION_DIR) && mkdir -p $(HOLD_CORRELATION_DIR)
	for stage in grt final; do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/hold_endpoints.tcl RUN_LOG_NAME_STEM=hold_$$stage \
			HOLD_STAGE=$$stage HOLD_OUT_DIR=$(HOLD_CORRELATION_DIR)/$$stage HOLD_REPORT_SLACK=0.6 \
			HOLD_SPEF_slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
			HOLD_SPEF_fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
			> $(HOLD_CORRELATION_DIR)/$$stage.log 2>&1 || (tail -20 $(HOLD_CORRELATION_DIR)/$$stage.log; exit 1); \
	done
	python3 $(FLOW_ROOT)/scripts/hold_correlation.py $(HOLD_CORRELATION_DIR) --corners fast --near 0.3 \
		| tee $(HOLD_CORRELATION_DIR)/summary.txt

# Read paths of every SRAM at the slow corner (scripts/sram_reads.tcl), at
# placement, at global route, or on the final layout with the sign-off's
# parasitics: make flow-sram-reads SRAM_STAGE=place|grt|final
SRAM_STAGE ?= place
sram_stage_odb = $(ORFS_RESULTS)/$(if $(filter place,$(1)),3_place,$(if $(filter grt,$(1)),5_1_grt,6_final)).odb
.PHONY: flow-sram-reads
flow-sram-reads: $(call sram_stage_odb,$(SRAM_STAGE))
	@mkdir -p $(FLOW_BUILD)/sram_reads
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/sram_reads.tcl RUN_LOG_NAME_STEM=sram_reads_$(SRAM_STAGE) \
		SRAM_STAGE=$(SRAM_STAGE) SRAM_OUT_DIR=$(FLOW_BUILD)/sram_reads/$(SRAM_STAGE) \
		SRAM_SPEF_slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		SRAM_SPEF_fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
		> $(FLOW_BUILD)/sram_reads/$(SRAM_STAGE).log 2>&1 || (tail -20 $(FLOW_BUILD)/sram_reads/$(SRAM_STAGE).log; exit 1)
	cat $(FLOW_BUILD)/sram_reads/$(SRAM_STAGE)/summary.txt

# Placement density and route-guide usage of the placed and globally routed
# design, for the run records (scripts/layout_maps.py)
MAPS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
.PHONY: flow-maps
flow-maps: $(PLACED_DEF) $(ORFS_RESULTS)/5_1_grt.odb
	@mkdir -p $(FLOW_BUILD)/maps
	python3 $(FLOW_ROOT)/scripts/layout_maps.py --def $(PLACED_DEF) --lefs $(MAPS_LEFS) \
		--route-def $(ORFS_RESULTS)/5_1_grt.def --guide $(ORFS_RESULTS)/route.guide --out $(FLOW_BUILD)/maps/layout

# Picture of the routed design
flow-route-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(FLOW_BUILD)/routed.png \
		openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(FLOW_BUILD)/routed_picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/routed_picture.log; exit 1)

# Checks on the placed design
$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/checks/place_checks.tcl
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
		CHECK_DIR=$(CHECK_DIR) FLOW_SDC=$(FLOW_SDC) > $(CHECK_DIR)/place_checks.log 2>&1 \
		|| (tail -30 $(CHECK_DIR)/place_checks.log; exit 1)

# SRAM macros of the design (the banked grade has eleven)
FLOW_MACRO_COUNT ?= 8

flow-checks: $(PLACED_DEF)
	python3 $(FLOW_ROOT)/scripts/check_place_reports.py $(CHECK_DIR) $(FLOW_MACRO_COUNT)

# The layout settings, a grade's own over the common ones
FLOOR_CONFIG = $(FLOW_ROOT)/flow/config.mk $(wildcard $(FLOW_ROOT)/flow/config$(grade_tag).mk)

floorplan-check: $(PLACED_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) \
		--config $(FLOOR_CONFIG) --chains $(ORFS_RESULTS)/scan_chains.tsv

floorplan-check-test: $(PLACED_DEF)
	bash $(FLOW_ROOT)/tests/flow/test_check_floorplan.sh $(PLACED_DEF) \
		"$(FLOOR_CONFIG)" $(ORFS_RESULTS)/scan_chains.tsv $(CHECK_DIR)/bad

# The pin script on the macro-placed floorplan, and with a port that no edge
# takes (tests/flow/test_pins.sh)
.PHONY: flow-pins-test
flow-pins-test: $(ORFS_RESULTS)/3_place.odb
	bash $(FLOW_ROOT)/tests/flow/test_pins.sh $(PNR_EXE) $(ORFS_RESULTS)/2_2_floorplan_macro.odb $(FLOW_BUILD)/pins_test

# Sign-off's early checks on the placed DEF
EARLY_DEFINES ?= $(if $(GRADE),,-D variant=base)
flow-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(EARLY_DEFINES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Picture of the placed design
flow-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(CHECK_DIR)/placed.png \
		openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(CHECK_DIR)/picture.log 2>&1 || (tail -20 $(CHECK_DIR)/picture.log; exit 1)

# The CI path
flow-ci: flow-checks floorplan-check floorplan-check-test

# Functional ECO of release 1.2 (117.5 MHz grade only), synthesis and
# equivalence rules
ifeq ($(GRADE),)
include $(FLOW_ROOT)/flow/eco.mk
include $(FLOW_ROOT)/flow/spares.mk
include $(FLOW_ROOT)/flow/version2.mk
include $(FLOW_ROOT)/flow/masks.mk
endif
include $(FLOW_ROOT)/tools/tools.mk
include $(FLOW_ROOT)/flow/views.mk
