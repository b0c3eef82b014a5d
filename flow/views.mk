# Hand-off views of the routed block: GDS, LEF, Liberty, netlists, SPEF, SDC
# Included from flow/flow.mk. The views are written from the final database
# alone, so no rule here restarts the layout.

VIEWS_DIR = $(abspath $(BUILD))/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_ODB = $(RELEASE_RESULTS)/6_final.odb
VIEWS_DEF = $(RELEASE_DEF)
VIEWS_FINAL_GDS = $(RELEASE_GDS)

# Hand-off cell name and mode constraints
# The database keeps the RTL top's name (views_design), which sign-off
# reads. A derivative with another outline sets VIEWS_CELL, so that a chip
# cannot take its layout for a grade's macro of the same design name.
# The views carry the layout's own mode SDCs (sdc_tag of flow/flow.mk).
VIEWS_CELL ?= koyukuk_tfp
# File names of the views: the cell's, or a configuration's own where it
# keeps the grades' cell name (the banked grade)
VIEWS_NAME ?= $(VIEWS_CELL)
VIEWS_SDC_TAG ?= $(sdc_tag)
VIEWS_FUNC_SDC = $(FLOW_ROOT)/constraints/koyukuk_tfp$(VIEWS_SDC_TAG)_func.sdc

views_design = koyukuk_tfp
views_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
views_sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
views_srams = $(SRAM_MACROS)

# Libraries of each corner
# The kit has its SRAMs' fast views at -55 C only.
VIEWS_SLOW_LIBS = $(views_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(views_srams),$(views_sram_dir)/lib/$(sram)_slow_1p08V_125C.lib)
VIEWS_FAST_LIBS = $(views_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(views_srams),$(views_sram_dir)/lib/$(sram)_fast_1p32V_m55C.lib)

# Parasitics
# Each corner is extracted with the flow's rules (RCX_RULES), which hold a
# single nominal model, and scaled (resistance, capacitance) to maximum RC
# at the slow corner and minimum RC at the fast one. The factors are the
# spread of the kit's max and min OpenRCX decks about their nominal deck,
# measured on this layout. Those decks are not used directly: their
# capacitance is about three times that of the flow's rules.
VIEWS_RC_RULES = $(views_platform)/rcx_patterns.rules
VIEWS_RC_SLOW = 1.13 1.11
VIEWS_RC_FAST = 0.87 0.89

VIEWS_ABSTRACT_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.lef .v _power.v)
VIEWS_SLOW_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME)_slow,.lib .spef)
VIEWS_FAST_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME)_fast,.lib .spef)
VIEWS_SDC_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME)_,func.sdc shift.sdc)
VIEWS_FILES = $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_ABSTRACT_FILES) $(VIEWS_SLOW_FILES) \
	$(VIEWS_FAST_FILES) $(VIEWS_SDC_FILES)

.PHONY: flow-views flow-views-check flow-views-check-test

flow-views: $(VIEWS_FILES)

# Interface constraints of each mode
# The committed mode SDC with its constraint files put in place of their
# source lines. The sign-off helper that sets the port budgets stays sourced.
$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(FLOW_ROOT)/constraints/koyukuk_tfp$(VIEWS_SDC_TAG)_%.sdc $(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	awk -v dir=$(FLOW_ROOT)/constraints ' \
		/^set constraints_dir / { next } \
		/^source \$$constraints_dir\// { \
			name = substr($$2, length("$$constraints_dir/") + 1); \
			print "# constraints/" name; \
			while ((status = (getline line < (dir "/" name))) > 0) print line; \
			if (status < 0) { print "cannot read " dir "/" name > "/dev/stderr"; exit 1 } \
			close(dir "/" name); next } \
		{ print }' $< > $@.new
	mv $@.new $@

# The Liberty views are timed without the input drivers: a model counts
# the clock port's driver into every arc, which the chip's own driver
# then adds again.
$(VIEWS_WORK)/liberty.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session for each corner, with that corner's libraries alone
views_session = mkdir -p $(VIEWS_WORK) && \
	VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" VIEWS_RC_SCALE="$(3)" VIEWS_ABSTRACT=$(4) \
	VIEWS_DESIGN=$(views_design) VIEWS_CELL=$(VIEWS_CELL) VIEWS_NAME=$(VIEWS_NAME) \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_WORK)/liberty.sdc VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_TECH_LEF=$(views_platform)/lef/sg13g2_tech.lef VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	$(VIEWS_PNR) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
	|| (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)

views_inputs = $(VIEWS_ODB) $(VIEWS_WORK)/liberty.sdc $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/views.mk

$(VIEWS_SLOW_FILES) $(VIEWS_ABSTRACT_FILES) &: $(views_inputs)
	$(call views_session,slow,$(VIEWS_SLOW_LIBS),$(VIEWS_RC_SLOW),1)

$(VIEWS_FAST_FILES) &: $(views_inputs)
	$(call views_session,fast,$(VIEWS_FAST_LIBS),$(VIEWS_RC_FAST),0)

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_FINAL_GDS) $(FLOW_ROOT)/scripts/views_gds.py
	@mkdir -p $(@D)
	python3 $(FLOW_ROOT)/scripts/views_gds.py --gds $< --top $(views_design) --cell $(VIEWS_CELL) \
		--macro-gds $(foreach sram,$(views_srams),$(views_sram_dir)/gds/$(sram).gds) --out $@

# Own check of the views against the layout and the flat timing
VIEWS_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))
VIEWS_CHECK = python3 $(FLOW_ROOT)/scripts/check_views.py --cell $(VIEWS_CELL) --name $(VIEWS_NAME) --views $(VIEWS_DIR) \
	--def $(VIEWS_DEF) --sdc $(VIEWS_FUNC_SDC) --signoff $(VIEWS_SIGNOFF) \
	--slow-libs $(VIEWS_SLOW_LIBS) --fast-libs $(VIEWS_FAST_LIBS) --threads $(VIEWS_THREADS)

flow-views-check: $(VIEWS_FILES) $(VIEWS_DEF)
	$(VIEWS_CHECK) --work $(VIEWS_WORK)/check

flow-views-check-test: $(VIEWS_FILES) $(VIEWS_DEF)
	bash $(FLOW_ROOT)/tests/views/test_check_views.sh "$(VIEWS_CHECK)" $(VIEWS_CELL) $(VIEWS_NAME) $(VIEWS_DIR) \
		$(VIEWS_WORK)/check-test $(VIEWS_WORK)/check

include $(FLOW_ROOT)/tools/views.mk
