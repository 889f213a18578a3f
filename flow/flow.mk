# ---------------------------------------------------------------------------
# flow.mk : floorplan and placement targets with content stamps
# ---------------------------------------------------------------------------

FLOW_SOURCE  := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
FLOW_REPO    := $(abspath $(FLOW_SOURCE)/..)
FLOW_BUILD   ?= $(FLOW_REPO)/build/flow
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/gadulka_cse/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/gadulka_cse/base
FLOW_STAMPS   = $(FLOW_BUILD)/stamps

FLOW_NETLIST ?= $(FLOW_REPO)/build/synth/gadulka_cse.synth.v
FLOW_SDC     ?= $(FLOW_REPO)/constraints/gadulka_cse.func.sdc
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VIEWER  ?= openroad

ifeq ($(origin PNR_EXE),undefined)
include $(FLOW_REPO)/tools/tools.mk
endif
ifeq ($(origin LAYOUT_PERIOD_PS),undefined)
include $(FLOW_REPO)/constraints/grade.mk
endif
ifeq ($(origin KIT_FILES),undefined)
include $(FLOW_REPO)/kit/kit.mk
endif

FLOW_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF_RVT) $(KIT_CELL_LEF_LVT) $(KIT_CELL_LEF_SLVT) \
            $(KIT_MACRO_LEF_DIR)/fakeram_256x128.lef $(KIT_MACRO_LEF_DIR)/fakeram7_64x256.lef

# The platform overwrites DONT_USE_CELLS, so the kit's list goes on the
# command line.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(FLOW_BUILD) $(PNR_FLOW_VARS) \
            KIT_OUT=$(abspath $(KIT_OUT)) DONT_USE_CELLS="$(KIT_CELLS_LAYOUT)" \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) BLOCK_SDC=$(FLOW_SDC) \
            CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: flow-force $(filter %.sha,$(2))
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

FLOW_FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_REPO)/constraints/grade.mk $(FLOW_SOURCE)/power_sources.tcl \
                        $(addprefix $(FLOW_SOURCE)/,config.mk flow.mk floorplan.tcl scan_swap.tcl macros.tcl pdn.tcl pins.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.sha $(FLOW_SOURCE)/scan_stitch.tcl $(FLOW_SOURCE)/port_buffers.tcl \
                        $(FLOW_SOURCE)/spare_cells.tcl $(FLOW_SOURCE)/sram_gates.tcl
FLOW_REPORT_INPUTS    = $(FLOW_STAMPS)/place.sha $(FLOW_SOURCE)/place_report.tcl $(FLOW_REPO)/scripts/layout_image.tcl

$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS) $(abspath $(KIT_FILES))))
$(FLOW_STAMPS)/floorplan.sha: $(KIT_FILES)
$(eval $(call flow_stamp,place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_stamp,report,$(FLOW_REPORT_INPUTS)))

.PHONY: flow-force
flow-force:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Stages run through the flow's do- targets, which skip its own date checks.
# The netlist is copied in as the flow's synthesis result.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

# Outputs are written under a temporary name and moved last, so that a
# failed step leaves no output that looks finished.
$(FLOW_BUILD)/power_sources.toml: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/power_sources.tcl RUN_LOG_NAME_STEM=2_6_power_sources \
	    POWER_SOURCES_FILE=$@.new
	mv $@.new $@

# Layouts leave the engine as DEF, which the viewer and the check read.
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

.PHONY: flow-floorplan flow-place flow-check flow-check-case
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/gadulka_cse.floorplan.def $(FLOW_BUILD)/power_sources.toml
flow-place: flow-floorplan $(FLOW_BUILD)/gadulka_cse.placed.def

# Floorplan and scan targets on the placed layout
FLOW_CHECK_ENV = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_SOURCE)/config.mk \
                 CHECK_PLACED_DEF=$(FLOW_BUILD)/gadulka_cse.placed.def \
                 CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/gadulka_cse.floorplan.def \
                 CHECK_CHAINS=$(FLOW_BUILD)/gadulka_cse.scan_chains.txt

flow-check: flow-place
	cd $(FLOW_BUILD) && $(FLOW_CHECK_ENV) $(FLOW_VIEWER) -exit -no_splash -no_init $(FLOW_REPO)/checks/floorplan_check.tcl

# The check must fail on a layout with one SRAM turned away from its logic.
flow-check-case: flow-place
	$(FLOW_REPO)/tests/cases/floorplan_flipped_macro.sh $(FLOW_BUILD)/gadulka_cse.placed.def $(FLOW_BUILD)/flipped_macro.def
	cd $(FLOW_BUILD) && $(FLOW_CHECK_ENV) CHECK_PLACED_DEF=$(FLOW_BUILD)/flipped_macro.def \
	    $(FLOW_VIEWER) -exit -no_splash -no_init $(FLOW_REPO)/checks/floorplan_check.tcl > flipped_macro.log 2>&1; \
	    status=$$?; grep '^FAIL\|passed' flipped_macro.log; \
	    test $$status -ne 0 && grep -q '^FAIL orientation: u_sorted.bank1.ram' flipped_macro.log

# The check must fail on a layout that lacks one of the planned spare groups.
.PHONY: flow-spare-case
flow-spare-case: flow-place
	$(FLOW_REPO)/tests/cases/floorplan_spare_missing.sh $(FLOW_BUILD)/gadulka_cse.placed.def $(FLOW_BUILD)/spare_missing.def
	cd $(FLOW_BUILD) && $(FLOW_CHECK_ENV) CHECK_PLACED_DEF=$(FLOW_BUILD)/spare_missing.def \
	    $(FLOW_VIEWER) -exit -no_splash -no_init $(FLOW_REPO)/checks/floorplan_check.tcl > spare_missing.log 2>&1; \
	    status=$$?; grep '^FAIL\|passed' spare_missing.log; \
	    test $$status -ne 0 && grep -q '^FAIL spares: ' spare_missing.log

# Trial of a speed grade: placed slack after a repair in RVT and LVT that
# aims at the kit's placement margin. The saved placement is not changed.
FLOW_TRIAL = $(FLOW_BUILD)/trial

.PHONY: flow-place-repair
flow-place-repair: flow-place
	@mkdir -p $(FLOW_TRIAL)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/place_repair.tcl RUN_LOG_NAME_STEM=3_8_place_repair \
	    PLACE_REPAIR_MARGIN=$(KIT_SETUP_MARGIN_PLACE) PLACE_REPAIR_OUT=$(FLOW_TRIAL)/place_repair.endpoints.txt \
	    PLACE_REPAIR_GATES=$(FLOW_TRIAL)/place_repair.gates.txt
	$(PYTHON) $(FLOW_REPO)/scripts/path_classes.py $(FLOW_TRIAL)/place_repair.endpoints.txt \
	    --target $(KIT_SETUP_MARGIN_PLACE) --band 40 > $(FLOW_TRIAL)/place_repair.classes.txt
	cat $(FLOW_TRIAL)/place_repair.classes.txt $(FLOW_TRIAL)/place_repair.gates.txt

include $(FLOW_SOURCE)/route.mk
