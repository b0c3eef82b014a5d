# Koyukuk-TFP: bench, model, layout flow and sign-off

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
# GRADE names a configuration other than the 117.5 MHz grade
# (flow/grade130.mk, flow/compact.mk and flow/banked.mk run this makefile
# again in a build folder of their own with GRADE=130, compact or banked)
GRADE ?=
export GRADE
grade_tag := $(if $(GRADE),_$(GRADE))
DESIGN_JSON ?= design.json
# The SRAM macros that the design instantiates (the banked grade adds its
# 256x64 bank)
SRAM_MACROS ?= RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_MACROS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG ?= signoff/koyukuk_tfp$(grade_tag).toml
# The sign-off's name for a layout of this build folder, and its report
# folder. Here it is release 1.8's layout (make signoff-version2); release
# 1.7's is signed off with RELEASE_VARIANT=spares RELEASE_LAYOUT=flow-spares
# SIGNOFF_NAME=koyukuk_tfp-spares SIGNOFF_DEFINES="-D variant=spares",
# release 1.2's likewise with eco. The grade's release layout, the respin,
# has a build folder of its own (flow/respin.mk).
SIGNOFF_NAME ?= koyukuk_tfp-version2
SIGNOFF_DEFINES ?= $(if $(GRADE)$(RESPIN),,-D variant=version2)
SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_NAME)
# The RTL that the bench, mutant and coverage checks read (the sign-off's
# default variant, the respin), and the target that builds the layout
BENCH_RTL ?= respin-rtl
RELEASE_LAYOUT ?= flow-version2
SIGNOFF_CORES ?= 4
# A whole run records its figures in runs/signoff.csv; a release run adds
# --release, which fails on any open item
SIGNOFF_FLAGS ?= --record

# Magic, which the sign-off's LVS runs, crashes when HOME is unset or empty
ifeq ($(strip $(HOME)),)
export HOME := $(abspath $(BUILD))/home
endif

.PHONY: help bench bench-base mutants coverage ci signoff signoff-version2 views

help:
	@echo "make model-test   model unit tests"
	@echo "make bench        sign-off bench check (lock, design, bench) on the RTL of the release"
	@echo "make bench-base   the same on the frozen RTL that the ECO starts from"
	@echo "make mutants      sign-off mutant check"
	@echo "make coverage     sign-off coverage check"
	@echo "make flow-ci      synthesis and layout through placement, with its checks"
	@echo "make flow-early   sign-off early checks on the placed DEF"
	@echo "make ci           everything that CI runs"
	@echo "make flow-gds     the base layout (release 1.1) through routing to GDS"
	@echo "make flow-eco     release 1.2's layout: the ECO on the base layout, to GDS"
	@echo "make flow-spares  release 1.7's layout: spare-cell islands on release 1.2's layout, to GDS"
	@echo "make spares-checks  island measurement and reach check, their test, and the spare-flop scan cases"
	@echo "make flow-version2  release 1.8's layout: revision 2 in the metal of release 1.7's layout, to GDS"
	@echo "make version2-checks  masks against release 1.7, the scan cases and the splice test of revision 2"
	@echo "make views        hand-off views of the routed block (GDS, LEF, Liberty, netlists, SPEF, SDC)"
	@echo "make signoff      the 117.5 MHz grade's release layout (the respin): GDS from this checkout,"
	@echo "                  the whole sign-off, the own checks, views and drop-in check"
	@echo "make signoff-version2  the same for release 1.8's layout"
	@echo "make respin-X     target X for the 117.5 MHz grade's respin, in build/respin"
	@echo "make grade130-X   target X for the 130 MHz grade, in build/grade130"
	@echo "make signoff-130  the 130 MHz grade's sign-off, own checks, views and drop-in check"
	@echo "make compact-X    target X for the compact derivative, in build/compact"
	@echo "make signoff-compact  the compact derivative's sign-off, own checks and views"
	@echo "make banked-X     target X for the banked 130 MHz grade, in build/banked"
	@echo "make signoff-banked  the banked grade's sign-off, own checks, views and drop-in check"
	@echo "make banked-bank-coverage  writes and reads of each SRAM bank of the banked grade over the bench runs"

# The sign-off configuration's default variant is revision 2, whose RTL and
# bench are the patched copy that version2-rtl makes
bench: $(BENCH_RTL)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: $(BENCH_RTL)
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mutants

coverage: $(BENCH_RTL)
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/coverage

# The frozen design's own bench, on the RTL of release 1.1
bench-base:
	signoff run $(SIGNOFF_CONFIG) -D variant=base --only lock,design,bench --out $(BUILD)/signoff/bench_base

ci:
	bash scripts/ci.sh

views: flow-views

# The whole sign-off on the release layout built from this checkout (the
# base flow, then the ECO), then the project's own checks: first that the
# IR-drop feed points of the configuration are those of this layout, then
# scan shift on the final netlist and utilization on the placed design, the
# rest on the final netlist and its parasitics, and last the hand-off views
# with their check. The sign-off runs without the variables given on this
# make's command line, which the configurations' rules use (GRADE, BUILD and
# the rest): a [[fault]] is built by make at the top of a copy of the
# project, and make passes them on in the environment and in MAKEFLAGS,
# where they would send it to the configuration's rules and folder. Their
# names are the words of MAKEOVERRIDES up to an equals sign.
COMMAND_LINE_VARIABLES = $(foreach word,$(MAKEOVERRIDES),$(if $(findstring =,$(word)),$(firstword $(subst =, ,$(word)))))
define signoff_layout
	@mkdir -p $(HOME)
	@status=0; \
	$(MAKE) --no-print-directory power-sources-check power-sources-check-test || status=1; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(foreach variable,$(COMMAND_LINE_VARIABLES),-u $(variable)) \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-scan OWN_NETLIST=$(RELEASE_RESULTS)/6_final.v \
		$(if $(RELEASE_SPARE_FLOPS),OWN_SPARES=$(RELEASE_SPARE_FLOPS)) \
		$(if $(RELEASE_CHAINS),OWN_CHAINS=$(RELEASE_CHAINS)) || status=1; \
	$(if $(RELEASE_CHECKS),$(MAKE) --no-print-directory $(RELEASE_CHECKS) || status=1;) \
	$(MAKE) --no-print-directory own-utilization || status=1; \
	$(MAKE) --no-print-directory own-known OWN_KNOWN_NETLIST=$(RELEASE_RESULTS)/6_final.v \
		$(if $(RELEASE_BENCH),OWN_BENCH=$(RELEASE_BENCH)) || status=1; \
	$(MAKE) --no-print-directory own-power own-gated OWN_NETLIST=$(RELEASE_RESULTS)/6_final.v \
		OWN_DEF=$(RELEASE_DEF) OWN_SPEF=$(RELEASE_RESULTS)/6_final.spef \
		$(if $(RELEASE_BENCH),OWN_BENCH=$(RELEASE_BENCH)) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory flow-views-check || status=1; \
	exit $$status
endef

# At the top, make signoff is the 117.5 MHz grade's release layout, which
# has a build folder of its own; a configuration's own run of this makefile
# (GRADE or RESPIN set) signs off its layout
ifeq ($(GRADE)$(RESPIN),)
signoff: signoff-respin

signoff-version2: $(RELEASE_LAYOUT) flow-checks
	$(signoff_layout)
else
signoff: $(RELEASE_LAYOUT) flow-checks
	$(signoff_layout)
endif

include tools/sim.mk
include flow/flow.mk
include tools/own_checks.mk
ifeq ($(GRADE)$(RESPIN),)
include flow/repair.mk
include flow/respin.mk
include flow/grade130.mk
include flow/compact.mk
include flow/banked.mk
include flow/repair_tests.mk
endif
