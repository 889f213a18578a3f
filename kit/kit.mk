# ---------------------------------------------------------------------------
# kit.mk : technology set-up generated from the installed platform
# ---------------------------------------------------------------------------

KIT          ?= asap7
KIT_HOME     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
KIT_SCRIPTS  := $(KIT_HOME)/$(KIT)
FLOW_HOME    ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/$(KIT)
KIT_OUT      ?= build/kit/$(KIT)

KIT_SLVT_LIMIT ?= 25
KIT_SLVT_CAP   := tclsh $(KIT_SCRIPTS)/slvt_cap.tcl

KIT_FILES := $(KIT_OUT)/cells.mk $(KIT_OUT)/liberty.mk $(KIT_OUT)/layer_rc.tcl $(KIT_OUT)/global_route_rc.tcl \
             $(KIT_OUT)/margins.mk $(KIT_OUT)/hold_margins.mk

# Cut resistances of extraction, read by the flow's and the measurement's extractions
KIT_EXTRACT_RC := $(KIT_OUT)/extract_rc.tcl

.PHONY: kit kit-clean
kit: $(KIT_FILES) $(KIT_EXTRACT_RC)

kit-clean:
	rm -rf $(KIT_OUT)

# ---------------------------------------------------------------------------
# Generated files
# ---------------------------------------------------------------------------

$(KIT_OUT)/cells.mk: $(KIT_SCRIPTS)/cells.tcl
	tclsh $< $(KIT_PLATFORM) $(KIT_OUT)

$(KIT_OUT)/liberty.mk: $(KIT_SCRIPTS)/liberty.tcl
	tclsh $< $(KIT_PLATFORM) $(KIT_OUT)

# Calibration tables measured on a routed block, where they exist
KIT_CALIBRATION_RC      := $(wildcard $(KIT_SCRIPTS)/calibration/layer_rc.txt)
KIT_CALIBRATION_MARGINS := $(wildcard $(KIT_SCRIPTS)/calibration/margins.txt)
KIT_CALIBRATION_GRT_RC  := $(wildcard $(KIT_SCRIPTS)/calibration/grt_rc.txt)

# The estimate table applies only on top of the layer table.
ifneq ($(KIT_CALIBRATION_GRT_RC),)
ifeq ($(KIT_CALIBRATION_RC),)
$(error kit.mk: $(KIT_CALIBRATION_GRT_RC) needs a layer calibration table beside it)
endif
endif

$(KIT_OUT)/layer_rc.tcl $(KIT_OUT)/global_route_rc.tcl $(KIT_OUT)/extract_rc.tcl &: $(KIT_SCRIPTS)/layer_rc.tcl \
        $(KIT_CALIBRATION_RC) \
        $(KIT_CALIBRATION_GRT_RC)
	tclsh $< $(KIT_PLATFORM) $(KIT_OUT) $(KIT_CALIBRATION_RC) $(KIT_CALIBRATION_GRT_RC)

$(KIT_OUT)/margins.mk $(KIT_OUT)/hold_margins.mk &: $(KIT_SCRIPTS)/margins.tcl $(KIT_CALIBRATION_MARGINS)
	tclsh $< $(KIT_OUT) $(KIT_CALIBRATION_MARGINS)

# Make variables of the set-up: KIT_CELLS_*, KIT_LIB_*, KIT_SETUP_MARGIN_*, KIT_HOLD_MARGIN_*
-include $(KIT_OUT)/cells.mk $(KIT_OUT)/liberty.mk $(KIT_OUT)/margins.mk $(KIT_OUT)/hold_margins.mk

# ---------------------------------------------------------------------------
# Failing case
# ---------------------------------------------------------------------------

# The hold rule must raise a stage's margin on a shift row that lost more
# than the limit allows (9.0 ps at the 98th percentile gives 11 ps), and
# must refuse a table with two shift rows of one stage.
KIT_CASES = $(KIT_OUT)/cases

.PHONY: kit-cases
kit-cases: $(KIT_SCRIPTS)/margins.tcl $(KIT_CALIBRATION_MARGINS)
	@mkdir -p $(KIT_CASES)
	tests/cases/kit_hold_shift_rows.sh $(KIT_CALIBRATION_MARGINS) $(KIT_CASES)/shift_raised.txt grt 9.0 1
	tclsh $(KIT_SCRIPTS)/margins.tcl $(KIT_CASES)/shift_raised $(KIT_CASES)/shift_raised.txt
	grep -x 'KIT_HOLD_MARGIN_GRT := 11' $(KIT_CASES)/shift_raised/hold_margins.mk
	tests/cases/kit_hold_shift_rows.sh $(KIT_CALIBRATION_MARGINS) $(KIT_CASES)/shift_twice.txt grt 9.0 2
	! tclsh $(KIT_SCRIPTS)/margins.tcl $(KIT_CASES)/shift_twice $(KIT_CASES)/shift_twice.txt > $(KIT_CASES)/shift_twice.log 2>&1
	grep '^margins.tcl: .*: a second hold row of stage grt in shift' $(KIT_CASES)/shift_twice.log
	@echo "kit-cases: the hold rule followed the shift row and refused the doubled one"
