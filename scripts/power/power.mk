# ---------------------------------------------------------------------------
# power.mk : power and cell-area breakdown of a signed-off layout
# ---------------------------------------------------------------------------

POWER_SOURCE := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
POWER_REPO   := $(abspath $(POWER_SOURCE)/../..)

ifeq ($(origin FLOW_RESULTS),undefined)
include $(POWER_REPO)/flow/flow.mk
endif

# Stage databases of one layout and the sign-off output of that layout
POWER_STAGES  ?= $(FLOW_RESULTS)
POWER_SIGNOFF ?= $(POWER_REPO)/build/signoff/gadulka_cse
POWER_BUILD   ?= $(POWER_REPO)/build/power
POWER_RUN     ?= unrecorded run

POWER_CELLS   = $(POWER_BUILD)/cells
POWER_LOGS    = $(POWER_BUILD)/logs
POWER_ENGINE  = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
POWER_PYTHON ?= $(or $(PYTHON),python3)
POWER_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

POWER_CLOCKS      := clk fclk
POWER_STAGE_NAMES ?= 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
                     4_1_cts 4_cts 5_1_grt 5_2_detailed_route 5_2_eco 5_2_route 6_final
POWER_FINAL        = $(lastword $(POWER_STAGE_NAMES))

.PHONY: power-breakdown power-cases power-force
power-force:

# ---------------------------------------------------------------------------
# Cells of each stage database
# ---------------------------------------------------------------------------

# Every database is read again on each call and never made here, because a
# stage database as a prerequisite would let make start the flow.
$(POWER_CELLS)/%.txt: power-force
	@mkdir -p $(POWER_CELLS) $(POWER_LOGS)
	@POWER_ODB=$(POWER_STAGES)/$*.odb POWER_CELLS=$@ \
	    $(if $(filter $*,$(POWER_FINAL)),POWER_NETS=$(POWER_CELLS)/$*.nets.txt) \
	    $(POWER_ENGINE) $(POWER_SOURCE)/cells.tcl > $(POWER_LOGS)/cells_$*.log 2>&1; \
	    status=$$?; grep '^power_cells' $(POWER_LOGS)/cells_$*.log || tail -5 $(POWER_LOGS)/cells_$*.log; exit $$status

# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------

power-breakdown: $(foreach stage,$(POWER_STAGE_NAMES),$(POWER_CELLS)/$(stage).txt)
	$(POWER_PYTHON) $(POWER_SOURCE)/breakdown.py --cells $(POWER_CELLS) --stages $(POWER_STAGE_NAMES) \
	    --signoff $(POWER_SIGNOFF) --clocks $(POWER_CLOCKS) --source "$(POWER_RUN)" --out $(POWER_BUILD)

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

POWER_CASES = $(POWER_BUILD)/cases

# The breakdown must fail on each damaged copy of the sign-off output and
# on a stage folder without databases.
power-cases: power-breakdown
	@mkdir -p $(POWER_CASES)
	PYTHON=$(POWER_PYTHON) $(POWER_REPO)/tests/cases/power_bad_input.sh $(POWER_SIGNOFF) $(POWER_CELLS) $(POWER_CASES)
	@echo "== case missing_stage"
	@! $(POWER_MAKE) power-breakdown POWER_STAGES=$(POWER_CASES)/no_such_stages POWER_BUILD=$(POWER_CASES)/missing_stage \
	    > $(POWER_CASES)/missing_stage.log 2>&1 || { echo "case missing_stage: the breakdown passed"; exit 1; }
	@grep -m1 '^power_cells: FAIL missing input .*no_such_stages/1_synth.odb' $(POWER_CASES)/missing_stage.log \
	    || { echo "case missing_stage: failed, not as expected"; tail -5 $(POWER_CASES)/missing_stage.log; exit 1; }
	@echo "power-cases: the breakdown failed on every bad input"
