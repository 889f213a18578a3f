# ---------------------------------------------------------------------------
# checks.mk : measured targets on the Gadulka-CSE-R layout
# ---------------------------------------------------------------------------

MEASURE_BUILD := $(FLOW_REPO)/build/gadulka_cse_r/measure
include $(FLOW_REPO)/scripts/measure/measure.mk

# The kit set-up is the L's and is not fitted again on the derivative, so
# its correlation tables go to a folder of their own and never to KIT_OUT.
R_MEASURE_KIT  := $(MEASURE_BUILD)/kit
R_MEASURE_MAKE  = $(MAKE) --no-print-directory -f $(R_SOURCE)/flow.mk

ifeq ($(abspath $(R_MEASURE_KIT)),$(abspath $(KIT_OUT)))
$(error the derivative's correlation tables would overwrite the kit set-up in $(KIT_OUT))
endif

# measure-util runs the L's floorplan check with the L's settings, which
# refuses a die without the notch. The derivative's own check takes its
# place.
R_MEASURE_CHECKS = $(filter-out measure-util,$(MEASURE_CHECKS)) r-measure-util

.PHONY: r-measure r-measure-util r-measure-kit

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# The snapshot holds no feed table, so the flow's own is read. It bears on
# the bump-site line only, never on utilization.
r-measure-util: $(MEASURE_LAYOUT)/manifest.txt
	@CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(R_SOURCE)/config.mk CHECK_PLACED_DEF=$(MEASURE_LAYOUT)/placed.def \
	    CHECK_FLOORPLAN_DEF=$(MEASURE_FLOORPLAN_DEF) CHECK_CHAINS=$(MEASURE_LAYOUT)/scan_chains.txt \
	    CHECK_POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	    $(MEASURE_TIMER) $(R_SOURCE)/floorplan_check.tcl > $(MEASURE_LOGS)/util.log 2>&1; \
	    grep '^\(PASS\|FAIL\) \(utilization\|check\):' $(MEASURE_LOGS)/util.log; \
	    grep '^INFO utilization' $(MEASURE_LOGS)/util.log; \
	    grep -q '^PASS utilization:' $(MEASURE_LOGS)/util.log

# ---------------------------------------------------------------------------
# All measurements
# ---------------------------------------------------------------------------

# The layout is copied once, and each check runs on that copy even after
# another missed.
r-measure: $(MEASURE_LAYOUT)/manifest.txt
	@rm -f $(addprefix $(MEASURE_TABLES)/,layer_rc.txt grt.txt grt_rc.txt margins.txt hold_margins.txt)
	@status=0; \
	for target in $(R_MEASURE_CHECKS); do \
	    echo "== $$target"; \
	    $(R_MEASURE_MAKE) $$target MEASURE_REFRESH=0 || { status=1; echo "== $$target missed or failed"; }; \
	done; \
	echo "== r-measure-kit"; \
	$(R_MEASURE_MAKE) r-measure-kit MEASURE_REFRESH=0 || { status=1; echo "== r-measure-kit failed"; }; \
	exit $$status

r-measure-kit: $(addprefix $(MEASURE_TABLES)/,layer_rc.txt grt.txt margins.txt) $(KIT_SCRIPTS)/correlation.tcl
	tclsh $(KIT_SCRIPTS)/correlation.tcl $(MEASURE_TABLES) $(R_MEASURE_KIT)
	cat $(R_MEASURE_KIT)/correlation.txt $(R_MEASURE_KIT)/margins_measured.txt $(MEASURE_TABLES)/grt_rc.txt
