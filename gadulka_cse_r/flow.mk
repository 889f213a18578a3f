# ---------------------------------------------------------------------------
# flow.mk : layout of Gadulka-CSE-R in a build folder of its own
# ---------------------------------------------------------------------------

# Run as its own make: make -f gadulka_cse_r/flow.mk TARGET. The floorplan,
# macro, pin, grid, bump-site and spare scripts are the derivative's. The
# scan, clock tree, repair, routing, ECO, fill and report stages are the
# L's, called by path from flow/. The power recovery is a copy of the L's
# (flow README, section 13).
R_SOURCE     := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
FLOW_REPO    := $(abspath $(R_SOURCE)/..)
FLOW_SOURCE  := $(FLOW_REPO)/flow
FLOW_BUILD   ?= $(FLOW_REPO)/build/gadulka_cse_r/flow
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/gadulka_cse/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/gadulka_cse/base
FLOW_STAMPS   = $(FLOW_BUILD)/stamps

SHELL        := /bin/bash
PYTHON       ?= python3

# The L's synthesis, made by the top make file (make synth)
FLOW_NETLIST ?= $(FLOW_REPO)/build/synth/gadulka_cse.synth.v
FLOW_SDC     ?= $(FLOW_REPO)/constraints/gadulka_cse.func.sdc
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VIEWER  ?= openroad

include $(FLOW_REPO)/tools/tools.mk
include $(FLOW_REPO)/constraints/grade.mk
KIT_OUT := $(FLOW_REPO)/build/kit/asap7
include $(FLOW_REPO)/kit/kit.mk

FLOW_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF_RVT) $(KIT_CELL_LEF_LVT) $(KIT_CELL_LEF_SLVT) \
            $(KIT_MACRO_LEF_DIR)/fakeram_256x128.lef $(KIT_MACRO_LEF_DIR)/fakeram7_64x256.lef

# The platform overwrites DONT_USE_CELLS, so the kit's list goes on the
# command line.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(R_SOURCE)/config.mk WORK_HOME=$(FLOW_BUILD) $(PNR_FLOW_VARS) \
            KIT_OUT=$(abspath $(KIT_OUT)) DONT_USE_CELLS="$(KIT_CELLS_LAYOUT)" \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) BLOCK_SDC=$(FLOW_SDC) \
            CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)

.DEFAULT_GOAL := r-place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

define flow_stamp
$(FLOW_STAMPS)/$(1).sha: flow-force $(filter %.sha,$(2))
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# This file's own targets and reports are not stage inputs, so it is not
# hashed: settings that reach the stages stand in config.mk.
FLOW_FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_REPO)/constraints/grade.mk $(FLOW_SOURCE)/scan_swap.tcl \
                        $(addprefix $(R_SOURCE)/,config.mk floorplan.tcl macros.tcl pdn.tcl pins.tcl power_sources.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.sha $(FLOW_SOURCE)/scan_stitch.tcl $(FLOW_SOURCE)/port_buffers.tcl \
                        $(addprefix $(R_SOURCE)/,spare_cells.tcl stage_regions.tcl stage_regions_release.tcl) \
                        $(FLOW_SOURCE)/sram_gates.tcl
FLOW_REPORT_INPUTS    = $(FLOW_STAMPS)/place.sha $(FLOW_SOURCE)/place_report.tcl $(FLOW_REPO)/scripts/layout_image.tcl

$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS) $(abspath $(KIT_FILES))))
$(FLOW_STAMPS)/floorplan.sha: $(KIT_FILES)
$(eval $(call flow_stamp,place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_stamp,report,$(FLOW_REPORT_INPUTS)))

.PHONY: flow-force
flow-force:

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

$(FLOW_BUILD)/power_sources.toml: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(R_SOURCE)/power_sources.tcl RUN_LOG_NAME_STEM=2_6_power_sources \
	    POWER_SOURCES_FILE=$@.new
	mv $@.new $@

$(FLOW_BUILD)/gadulka_cse.floorplan.def: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_5_write_def \
	    ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@.new
	mv $@.new $@

$(FLOW_BUILD)/gadulka_cse.placed.def: $(FLOW_STAMPS)/report.sha | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report \
	    PLACED_DEF=$@.new
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_BUILD)/gadulka_cse.scan_chains.txt
	cd $(FLOW_BUILD) && LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$@.new LAYOUT_IMAGE=$(FLOW_BUILD)/gadulka_cse.placed.png \
	    QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit -no_splash -no_init $(FLOW_REPO)/scripts/layout_image.tcl \
	    > $(FLOW_LOGS)/3_7_layout_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_7_layout_image.log; exit 1; }
	mv $@.new $@

.PHONY: r-floorplan r-place flow-place
r-floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/gadulka_cse.floorplan.def $(FLOW_BUILD)/power_sources.toml
r-place: r-floorplan $(FLOW_BUILD)/gadulka_cse.placed.def

# The name that the L's route.mk starts from
flow-place: r-place

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

FLOW_CHECK_ENV = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(R_SOURCE)/config.mk \
                 CHECK_PLACED_DEF=$(FLOW_BUILD)/gadulka_cse.placed.def \
                 CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/gadulka_cse.floorplan.def \
                 CHECK_CHAINS=$(FLOW_BUILD)/gadulka_cse.scan_chains.txt \
                 CHECK_POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml

.PHONY: r-floorplan-check
r-floorplan-check: r-place
	cd $(FLOW_BUILD) && $(FLOW_CHECK_ENV) $(FLOW_VIEWER) -exit -no_splash -no_init $(R_SOURCE)/floorplan_check.tcl

# ---------------------------------------------------------------------------
# Placed trial
# ---------------------------------------------------------------------------

# Placed slack after a repair in RVT and LVT that aims at the kit's
# placement margin. The saved placement is not changed.
FLOW_TRIAL = $(FLOW_BUILD)/trial

.PHONY: r-place-repair
r-place-repair: r-place
	@mkdir -p $(FLOW_TRIAL)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/place_repair.tcl RUN_LOG_NAME_STEM=3_8_place_repair \
	    PLACE_REPAIR_MARGIN=$(KIT_SETUP_MARGIN_PLACE) PLACE_REPAIR_OUT=$(FLOW_TRIAL)/place_repair.endpoints.txt \
	    PLACE_REPAIR_GATES=$(FLOW_TRIAL)/place_repair.gates.txt
	$(PYTHON) $(FLOW_REPO)/scripts/path_classes.py $(FLOW_TRIAL)/place_repair.endpoints.txt \
	    --target $(KIT_SETUP_MARGIN_PLACE) --band 40 > $(FLOW_TRIAL)/place_repair.classes.txt
	cat $(FLOW_TRIAL)/place_repair.classes.txt $(FLOW_TRIAL)/place_repair.gates.txt

# ---------------------------------------------------------------------------
# Clock tree to GDS
# ---------------------------------------------------------------------------

include $(R_SOURCE)/route.mk

.PHONY: r-layout
r-layout: r-place flow-final

# ---------------------------------------------------------------------------
# Power feed table
# ---------------------------------------------------------------------------

# The derivative's own table, which only its configurations include. The
# L's table stays as released.
R_POWER_TABLE := $(FLOW_REPO)/signoff/gadulka_cse_r.power.toml

.PHONY: r-power-table
r-power-table: $(FLOW_BUILD)/power_sources.toml
	tclsh $(FLOW_REPO)/scripts/power_table.tcl $< $(R_POWER_TABLE)
	sed -i 's|(flow/power_sources.tcl)|(gadulka_cse_r/power_sources.tcl)|' $(R_POWER_TABLE)

# ---------------------------------------------------------------------------
# Drop estimate on the placed layout
# ---------------------------------------------------------------------------

# Before the outline is frozen: the placed rectangle with placement
# parasitics, fed at the derivative's bump sites, with the 1.25 GHz
# grade's macro power and the core clock at the layout's 0.8 ns.
R_PLACED_SPEF = $(FLOW_TRIAL)/3_place.spef
R_IR_LIMITS  ?= $(FLOW_REPO)/signoff/gadulka_cse_r_g125.limits.toml

.PHONY: r-ir-estimate
r-ir-estimate: r-place
	@mkdir -p $(FLOW_TRIAL)
	$(FLOW_MAKE) run RUN_SCRIPT=$(R_SOURCE)/placed_spef.tcl RUN_LOG_NAME_STEM=3_9_placed_spef \
	    PLACED_SPEF=$(R_PLACED_SPEF) > /dev/null
	spef=$$(ls $(FLOW_TRIAL)/3_place*slow*.spef $(R_PLACED_SPEF) 2>/dev/null | head -1); \
	test -n "$$spef" || { echo "r-ir-estimate: no placement SPEF in $(FLOW_TRIAL)"; exit 1; }; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/scripts/ir_report.tcl RUN_LOG_NAME_STEM=3_10_ir_estimate \
	    IR_REPORT_DB=3_place.odb IR_REPORT_SPEF=$$spef IR_REPORT_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	    IR_REPORT_LIMITS=$(R_IR_LIMITS) \
	    IR_REPORT_TABLE=$(FLOW_TRIAL)/ir_estimate.txt > /dev/null
	cat $(FLOW_TRIAL)/ir_estimate.txt

# ---------------------------------------------------------------------------
# Views, own checks and failing cases
# ---------------------------------------------------------------------------

-include $(R_SOURCE)/views.mk
-include $(R_SOURCE)/checks.mk
-include $(R_SOURCE)/cases.mk
