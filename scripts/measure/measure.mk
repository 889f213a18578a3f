# ---------------------------------------------------------------------------
# measure.mk : targets measured outside the sign-off command
# ---------------------------------------------------------------------------

MEASURE_SOURCE := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
MEASURE_REPO   := $(abspath $(MEASURE_SOURCE)/../..)
MEASURE_BUILD  ?= $(MEASURE_REPO)/build/measure
MEASURE_LAYOUT  = $(MEASURE_BUILD)/layout
MEASURE_LOGS    = $(MEASURE_BUILD)/logs
MEASURE_TABLES  = $(MEASURE_BUILD)/tables

ifeq ($(origin FLOW_LEFS),undefined)
include $(MEASURE_REPO)/flow/flow.mk
endif
ifeq ($(origin LAYOUT_PERIOD_PS),undefined)
include $(MEASURE_REPO)/constraints/grade.mk
endif

# Runs repeat exactly only at a fixed thread count.
MEASURE_THREADS := 4
MEASURE_TIMER    = openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_ENGINE   = $(PNR_EXE) -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MEASURE_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run number of the record, named in the tables that the kit takes up
MEASURE_RUN     ?= unrecorded run

MEASURE_SDC       ?= $(MEASURE_REPO)/constraints/gadulka_cse.func.sdc
MEASURE_SHIFT_SDC ?= $(MEASURE_REPO)/constraints/gadulka_cse.shift.sdc
MEASURE_ENV        = MEASURE_KIT=$(KIT_OUT) MEASURE_LEFS="$(FLOW_LEFS)"

# The layout is built at the grade's period, and the functional constraints
# fall back to the 1.0 GHz grade's 1000 ps without it, so every timing
# session is given the layout's period.
MEASURE_PERIOD_ENV = CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)

# Show a script's own lines, not the tools' messages, then its status.
measure_show = status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(1); exit $$status

.PHONY: measure measure-rc measure-grt measure-estimate measure-lengths measure-margins measure-hold measure-slvt measure-util \
        measure-kit measure-cases measure-force
measure-force:

# ---------------------------------------------------------------------------
# Layout of one flow run
# ---------------------------------------------------------------------------

# The other stages read their databases from the copy only, so a flow run
# that starts meanwhile cannot mix two layouts into one measurement.
MEASURE_FLOW_FILES = synth.v=$(FLOW_RESULTS)/1_2_yosys.v floorplan.def=$(FLOW_BUILD)/gadulka_cse.floorplan.def \
                     place.odb=$(FLOW_RESULTS)/3_place.odb cts.odb=$(FLOW_RESULTS)/4_cts.odb \
                     grt.odb=$(FLOW_RESULTS)/5_1_grt.odb final.v=$(FLOW_RESULTS)/6_final.v \
                     final.def=$(FLOW_BUILD)/gadulka_cse.final.def \
                     -- place.odb=$(FLOW_RESULTS)/3_place.odb placed.def=$(FLOW_BUILD)/gadulka_cse.placed.def \
                     scan_chains.txt=$(FLOW_BUILD)/gadulka_cse.scan_chains.txt

# MEASURE_REFRESH=0 measures the copy as it stands, without the flow.
MEASURE_REFRESH ?= 1
ifeq ($(MEASURE_REFRESH),1)
$(MEASURE_LAYOUT)/manifest.txt: measure-force
	@mkdir -p $(MEASURE_LOGS) $(MEASURE_TABLES)
	$(MEASURE_SOURCE)/snapshot.sh $(MEASURE_LAYOUT) $(MEASURE_FLOW_FILES)
endif

measure_source = "$(MEASURE_RUN), routed layout of $$(awk '$$1 == "final.def" {print $$3, $$4}' $(MEASURE_LAYOUT)/manifest.txt) UTC"

# ---------------------------------------------------------------------------
# Stage layouts and parasitics
# ---------------------------------------------------------------------------

# $(call measure_export,STAGE,ESTIMATE)
define measure_export
$(MEASURE_LAYOUT)/$(1).def $(MEASURE_LAYOUT)/$(1).spef &: $(MEASURE_LAYOUT)/manifest.txt \
        $(MEASURE_SOURCE)/stage_export.tcl $(KIT_OUT)/layer_rc.tcl $(KIT_OUT)/global_route_rc.tcl $(KIT_OUT)/liberty.tcl
	MEASURE_KIT=$(KIT_OUT) MEASURE_ODB=$(MEASURE_LAYOUT)/$(1).odb MEASURE_ESTIMATE=$(2) \
	    MEASURE_DEF=$(MEASURE_LAYOUT)/$(1).def.new MEASURE_SPEF=$(MEASURE_LAYOUT)/$(1).spef.new \
	    $(MEASURE_ENGINE) $(MEASURE_SOURCE)/stage_export.tcl > $(MEASURE_LOGS)/export_$(1).log 2>&1 \
	    || { tail -5 $(MEASURE_LOGS)/export_$(1).log; exit 1; }
	mv $(MEASURE_LAYOUT)/$(1).def.new $(MEASURE_LAYOUT)/$(1).def
	mv $(MEASURE_LAYOUT)/$(1).spef.new $(MEASURE_LAYOUT)/$(1).spef
endef

$(eval $(call measure_export,place,placement))
$(eval $(call measure_export,cts,placement))
$(eval $(call measure_export,grt,global_routing))

# Sign-off parasitics, extracted afresh from the routed DEF
$(MEASURE_LAYOUT)/signoff.spef: $(MEASURE_LAYOUT)/manifest.txt $(MEASURE_SOURCE)/extract.tcl $(KIT_EXTRACT_RC)
	$(MEASURE_ENV) MEASURE_DEF=$(MEASURE_LAYOUT)/final.def MEASURE_RULES=$(KIT_RCX_RULES) MEASURE_SPEF=$@.new \
	    $(MEASURE_TIMER) $(MEASURE_SOURCE)/extract.tcl > $(MEASURE_LOGS)/extract.log 2>&1 \
	    || { tail -5 $(MEASURE_LOGS)/extract.log; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# $(call measure_slacks,NAME,STAGE,CHECK,CLOCKS,DEF,SPEF,MODE,SDC[,VARIABLES])
# A call broken over lines gives its next argument a leading space, which
# the recipe strips.
define measure_slacks
$(MEASURE_LAYOUT)/$(1).slacks: $(5) $(6) $(MEASURE_SOURCE)/stage_slack.tcl $(8) $(KIT_OUT)/liberty.tcl
	$(MEASURE_ENV) $(MEASURE_PERIOD_ENV) MEASURE_STAGE=$(2) MEASURE_CHECK=$(3) MEASURE_CLOCKS=$(4) MEASURE_DEF=$(5) \
	    MEASURE_SPEF=$(strip $(6)) MEASURE_MODE=$(strip $(7)) MEASURE_SDC=$(strip $(8)) MEASURE_SLACKS=$$@ $(9) \
	    $(MEASURE_TIMER) $(MEASURE_SOURCE)/stage_slack.tcl > $(MEASURE_LOGS)/slack_$(1).log 2>&1 \
	    || { grep 'stage_slack' $(MEASURE_LOGS)/slack_$(1).log; exit 1; }
	@grep '^stage_slack' $(MEASURE_LOGS)/slack_$(1).log
endef

# Placement times ideal clocks; every later stage has its tree.
$(eval $(call measure_slacks,place,place,setup,ideal,$(MEASURE_LAYOUT)/place.def,$(MEASURE_LAYOUT)/place.spef,func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,cts,cts,setup,propagated,$(MEASURE_LAYOUT)/cts.def,$(MEASURE_LAYOUT)/cts.spef,func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,grt,grt,setup,propagated,$(MEASURE_LAYOUT)/grt.def,$(MEASURE_LAYOUT)/grt.spef,func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,signoff,signoff,setup,propagated,$(MEASURE_LAYOUT)/final.def,$(MEASURE_LAYOUT)/signoff.spef,\
    func,$(MEASURE_SDC),MEASURE_PATH_NETS=$(MEASURE_LAYOUT)/signoff.nets MEASURE_PATH_COUNT=1000))

# Hold at FF from the tree on, on the same parasitics as setup, in both
# modes
$(eval $(call measure_slacks,cts.hold,cts,hold,propagated,$(MEASURE_LAYOUT)/cts.def,$(MEASURE_LAYOUT)/cts.spef,func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,grt.hold,grt,hold,propagated,$(MEASURE_LAYOUT)/grt.def,$(MEASURE_LAYOUT)/grt.spef,func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,signoff.hold,signoff,hold,propagated,$(MEASURE_LAYOUT)/final.def,$(MEASURE_LAYOUT)/signoff.spef,\
    func,$(MEASURE_SDC)))
$(eval $(call measure_slacks,cts.shift.hold,cts,hold,propagated,$(MEASURE_LAYOUT)/cts.def,$(MEASURE_LAYOUT)/cts.spef,\
    shift,$(MEASURE_SHIFT_SDC)))
$(eval $(call measure_slacks,grt.shift.hold,grt,hold,propagated,$(MEASURE_LAYOUT)/grt.def,$(MEASURE_LAYOUT)/grt.spef,\
    shift,$(MEASURE_SHIFT_SDC)))
$(eval $(call measure_slacks,signoff.shift.hold,signoff,hold,propagated,$(MEASURE_LAYOUT)/final.def,\
    $(MEASURE_LAYOUT)/signoff.spef,shift,$(MEASURE_SHIFT_SDC)))

$(MEASURE_LAYOUT)/signoff.nets: $(MEASURE_LAYOUT)/signoff.slacks
	@test -s $@ || { echo "measure: FAIL $@ not written"; exit 1; }

# ---------------------------------------------------------------------------
# Layer RC
# ---------------------------------------------------------------------------

# M1 lies below the flow's lowest routing layer, and M8 and M9 carry power
# only, so the routed block has signal wire on M2 to M7 alone.
MEASURE_LAYER_RC  ?= $(KIT_OUT)/layer_rc.tcl
MEASURE_RC_LAYERS ?= M2 M3 M4 M5 M6 M7
MEASURE_RC_LIMIT  := 5
MEASURE_RC_TABLE  ?= $(MEASURE_TABLES)/layer_rc.txt

measure-rc: $(MEASURE_LAYOUT)/manifest.txt $(KIT_EXTRACT_RC)
	@$(MEASURE_ENV) MEASURE_DEF=$(MEASURE_LAYOUT)/final.def MEASURE_RULES=$(KIT_RCX_RULES) \
	    MEASURE_LAYER_RC=$(MEASURE_LAYER_RC) MEASURE_LAYERS="$(MEASURE_RC_LAYERS)" MEASURE_LIMIT=$(MEASURE_RC_LIMIT) \
	    MEASURE_TABLE=$(MEASURE_RC_TABLE) MEASURE_SOURCE=$(measure_source) \
	    $(MEASURE_TIMER) $(MEASURE_SOURCE)/layer_rc.tcl > $(MEASURE_LOGS)/layer_rc.log 2>&1; \
	    $(call measure_show,$(MEASURE_LOGS)/layer_rc.log)

# ---------------------------------------------------------------------------
# Global route against sign-off
# ---------------------------------------------------------------------------

MEASURE_GRT_SLACKS     ?= $(MEASURE_LAYOUT)/grt.slacks
MEASURE_SIGNOFF_SLACKS ?= $(MEASURE_LAYOUT)/signoff.slacks
MEASURE_GRT_TABLE      ?= $(MEASURE_TABLES)/grt.txt

measure-grt: $(MEASURE_GRT_SLACKS) $(MEASURE_SIGNOFF_SLACKS)
	$(MEASURE_PYTHON) $(MEASURE_SOURCE)/slack_compare.py correlation --worst 1000 --within 15 --share 90 \
	    --stage $(MEASURE_GRT_SLACKS) --signoff $(MEASURE_SIGNOFF_SLACKS) \
	    --source $(measure_source) --table $(MEASURE_GRT_TABLE)

# The nets of the worst 1,000 paths at sign-off, as estimated after global
# route and as extracted, give the kit its global-route estimate scale.
MEASURE_ESTIMATE_TABLE ?= $(MEASURE_TABLES)/grt_rc.txt

MEASURE_PATH_NETS      ?= $(MEASURE_LAYOUT)/signoff.nets

measure-estimate: $(MEASURE_PATH_NETS) $(MEASURE_LAYOUT)/grt.spef $(MEASURE_LAYOUT)/signoff.spef
	$(MEASURE_PYTHON) $(MEASURE_SOURCE)/estimate_rc.py --nets $(MEASURE_PATH_NETS) \
	    --estimate $(MEASURE_LAYOUT)/grt.spef --extracted $(MEASURE_LAYOUT)/signoff.spef \
	    --scale-file $(KIT_OUT)/global_route_rc.tcl --source $(measure_source) --table $(MEASURE_ESTIMATE_TABLE)

# Wire length by layer of the global routes against the detailed routes of
# the same layout, for the run records
MEASURE_LENGTHS_TABLE ?= $(MEASURE_TABLES)/lengths.txt
MEASURE_LENGTHS_GRT   ?= $(MEASURE_LAYOUT)/grt.odb

measure-lengths: $(MEASURE_LAYOUT)/manifest.txt $(MEASURE_REPO)/tools/route_lengths.tcl
	@mkdir -p $(MEASURE_LOGS) $(MEASURE_TABLES)
	@LENGTHS_KIND=global LENGTHS_INPUT=$(MEASURE_LENGTHS_GRT) LENGTHS_TABLE=$(MEASURE_LOGS)/lengths_grt.txt \
	    $(MEASURE_ENGINE) $(MEASURE_REPO)/tools/route_lengths.tcl > $(MEASURE_LOGS)/lengths_grt.log 2>&1; \
	    status=$$?; grep '^route_lengths' $(MEASURE_LOGS)/lengths_grt.log; exit $$status
	@LENGTHS_KIND=detailed LENGTHS_INPUT=$(MEASURE_LAYOUT)/final.def LENGTHS_LEFS="$(FLOW_LEFS)" \
	    LENGTHS_TABLE=$(MEASURE_LOGS)/lengths_drt.txt \
	    $(MEASURE_ENGINE) $(MEASURE_REPO)/tools/route_lengths.tcl > $(MEASURE_LOGS)/lengths_drt.log 2>&1; \
	    status=$$?; grep '^route_lengths' $(MEASURE_LOGS)/lengths_drt.log; exit $$status
	@{ echo "# wire length by layer, global route against detailed route, um"; \
	   printf 'source {%s}\n' $(measure_source); \
	   join -a1 -a2 -e 0 -o 0,1.2,2.2 $(MEASURE_LOGS)/lengths_grt.txt $(MEASURE_LOGS)/lengths_drt.txt \
	   | awk '{g += $$2; d += $$3; printf "layer %-3s grt_um %10.1f drt_um %10.1f\n", $$1, $$2, $$3} \
	          END {printf "total all grt_um %10.1f drt_um %10.1f ratio %.3f\n", g, d, g / d}'; } > $(MEASURE_LENGTHS_TABLE)
	@cat $(MEASURE_LENGTHS_TABLE)

# ---------------------------------------------------------------------------
# Stage margins
# ---------------------------------------------------------------------------

MEASURE_MARGINS       ?= $(KIT_OUT)/margins.txt
MEASURE_MARGINS_TABLE ?= $(MEASURE_TABLES)/margins.txt

measure-margins: $(addprefix $(MEASURE_LAYOUT)/,place.slacks cts.slacks grt.slacks signoff.slacks)
	$(MEASURE_PYTHON) $(MEASURE_SOURCE)/slack_compare.py margins --limit 2 --margins $(MEASURE_MARGINS) \
	    $(foreach stage,place cts grt,--stage $(stage)=$(MEASURE_LAYOUT)/$(stage).slacks) \
	    --signoff $(MEASURE_LAYOUT)/signoff.slacks --source $(measure_source) --table $(MEASURE_MARGINS_TABLE)

# ---------------------------------------------------------------------------
# Hold margins
# ---------------------------------------------------------------------------

# Only endpoints below 20 ps of hold slack at the stage or at sign-off are
# counted, twice the first margin (slack_compare.py gives the reason). Each
# stage's margin is judged in both modes.
MEASURE_HOLD_WINDOW        := 20
MEASURE_HOLD_MARGINS       ?= $(KIT_OUT)/hold_margins.txt
MEASURE_HOLD_SIGNOFF       ?= $(MEASURE_LAYOUT)/signoff.hold.slacks
MEASURE_HOLD_SHIFT_SIGNOFF ?= $(MEASURE_LAYOUT)/signoff.shift.hold.slacks
MEASURE_HOLD_TABLE         ?= $(MEASURE_TABLES)/hold_margins.txt
MEASURE_HOLD_STAGES         = $(foreach stage,cts grt,$(stage)=$(MEASURE_LAYOUT)/$(stage).hold.slacks \
                                $(stage)=$(MEASURE_LAYOUT)/$(stage).shift.hold.slacks)

measure-hold: $(addprefix $(MEASURE_LAYOUT)/,cts.hold.slacks grt.hold.slacks cts.shift.hold.slacks grt.shift.hold.slacks) \
              $(MEASURE_HOLD_SIGNOFF) $(MEASURE_HOLD_SHIFT_SIGNOFF)
	$(MEASURE_PYTHON) $(MEASURE_SOURCE)/slack_compare.py hold --limit 2 --window $(MEASURE_HOLD_WINDOW) \
	    --margins $(MEASURE_HOLD_MARGINS) $(addprefix --stage ,$(MEASURE_HOLD_STAGES)) \
	    --signoff $(MEASURE_HOLD_SIGNOFF) --signoff $(MEASURE_HOLD_SHIFT_SIGNOFF) \
	    --source $(measure_source) --table $(MEASURE_HOLD_TABLE)

# ---------------------------------------------------------------------------
# SLVT share and utilization
# ---------------------------------------------------------------------------

MEASURE_NETLIST       ?= $(MEASURE_LAYOUT)/final.v
MEASURE_FLOORPLAN_DEF ?= $(MEASURE_LAYOUT)/floorplan.def

measure-slvt: $(if $(filter $(MEASURE_LAYOUT)/%,$(MEASURE_NETLIST)),$(MEASURE_LAYOUT)/manifest.txt)
	@test -s $(MEASURE_NETLIST) || { echo "measure-slvt: FAIL missing input $(MEASURE_NETLIST)"; exit 1; }
	$(KIT_SLVT_CAP) $(MEASURE_NETLIST) $(KIT_SLVT_LIMIT)

# The floorplan check measures utilization at the start of placement; only
# its utilization line is taken here, whatever its other checks say.
measure-util: $(MEASURE_LAYOUT)/manifest.txt
	@CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_SOURCE)/config.mk CHECK_PLACED_DEF=$(MEASURE_LAYOUT)/placed.def \
	    CHECK_FLOORPLAN_DEF=$(MEASURE_FLOORPLAN_DEF) CHECK_CHAINS=$(MEASURE_LAYOUT)/scan_chains.txt \
	    $(MEASURE_TIMER) $(MEASURE_REPO)/checks/floorplan_check.tcl > $(MEASURE_LOGS)/util.log 2>&1; \
	    grep '^\(PASS\|FAIL\) \(utilization\|check\):' $(MEASURE_LOGS)/util.log; \
	    grep -q '^PASS utilization:' $(MEASURE_LOGS)/util.log

# ---------------------------------------------------------------------------
# All targets and the kit's tables
# ---------------------------------------------------------------------------

MEASURE_CHECKS = measure-rc measure-grt measure-estimate measure-lengths measure-margins measure-hold measure-slvt measure-util

# The layout is copied once, then each check runs on that copy even after
# another missed, since the kit's tables need all three measured tables.
measure: $(MEASURE_LAYOUT)/manifest.txt
	@rm -f $(addprefix $(MEASURE_TABLES)/,layer_rc.txt grt.txt grt_rc.txt margins.txt hold_margins.txt)
	@status=0; \
	for target in $(MEASURE_CHECKS); do \
	    echo "== $$target"; \
	    $(MEASURE_MAKE) $$target MEASURE_REFRESH=0 || { status=1; echo "== $$target missed or failed"; }; \
	done; \
	$(MEASURE_MAKE) measure-kit MEASURE_REFRESH=0 || status=1; \
	exit $$status

measure-kit: $(addprefix $(MEASURE_TABLES)/,layer_rc.txt grt.txt margins.txt) $(KIT_SCRIPTS)/correlation.tcl
	tclsh $(KIT_SCRIPTS)/correlation.tcl $(MEASURE_TABLES) $(KIT_OUT)
	cat $(KIT_OUT)/correlation.txt $(KIT_OUT)/margins_measured.txt $(MEASURE_TABLES)/grt_rc.txt

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

MEASURE_CASES = $(MEASURE_BUILD)/cases
MEASURE_TESTS = $(MEASURE_REPO)/tests/cases

# $(call measure_case,NAME,TARGET AND VARIABLES,EXPECTED LINE)
define measure_case
	@echo "== case $(1)"
	@! $(MEASURE_MAKE) $(2) MEASURE_REFRESH=0 > $(MEASURE_CASES)/$(1).log 2>&1 || { echo "case $(1): the check passed"; exit 1; }
	@grep -m2 -e '$(3)' $(MEASURE_CASES)/$(1).log || { echo "case $(1): failed, not as expected"; tail -5 $(MEASURE_CASES)/$(1).log; exit 1; }
endef

# Each check must fail on a bad input and on a missing one, each for the
# reason that the case gives. The layer RC check must first pass on the
# values that it measured, so that the scaled layer alone makes it fail.
measure-cases: $(MEASURE_TABLES)/layer_rc.txt $(addprefix $(MEASURE_LAYOUT)/,place.slacks cts.slacks grt.slacks signoff.slacks) \
               $(addprefix $(MEASURE_LAYOUT)/,cts.hold.slacks grt.hold.slacks signoff.hold.slacks) \
               $(addprefix $(MEASURE_LAYOUT)/,cts.shift.hold.slacks grt.shift.hold.slacks signoff.shift.hold.slacks) \
               $(MEASURE_PATH_NETS)
	@mkdir -p $(MEASURE_CASES)
	$(MEASURE_TESTS)/measure_rc_scaled.sh $(MEASURE_TABLES)/layer_rc.txt $(MEASURE_CASES)/layer_rc_refit.tcl M7 1.0
	$(MEASURE_TESTS)/measure_rc_scaled.sh $(MEASURE_TABLES)/layer_rc.txt $(MEASURE_CASES)/layer_rc_scaled.tcl M7 1.2
	$(MEASURE_TESTS)/measure_grt_garbled.sh $(MEASURE_LAYOUT)/signoff.slacks $(MEASURE_CASES)/signoff_garbled.slacks
	$(MEASURE_TESTS)/measure_margins_zero.sh $(KIT_OUT)/margins.txt $(MEASURE_CASES)/margins_zero.txt grt
	$(MEASURE_TESTS)/measure_hold_shifted.sh $(MEASURE_LAYOUT)/signoff.hold.slacks $(MEASURE_CASES)/signoff_hold_shifted.slacks \
	    100 15
	$(MEASURE_TESTS)/measure_hold_shifted.sh $(MEASURE_LAYOUT)/signoff.shift.hold.slacks \
	    $(MEASURE_CASES)/signoff_shift_hold_shifted.slacks 100 15
	$(MEASURE_TESTS)/measure_slacks_period.sh $(MEASURE_LAYOUT)/grt.slacks $(MEASURE_CASES)/grt_period.slacks 1000
	$(MEASURE_TESTS)/measure_util_thinned.sh $(MEASURE_LAYOUT)/floorplan.def $(MEASURE_CASES)/floorplan_thinned.def
	$(MEASURE_TESTS)/measure_estimate_unknown_net.sh $(MEASURE_PATH_NETS) $(MEASURE_CASES)/unknown_net.nets no_such_net
	@echo "== control rc_refit"
	@$(MEASURE_MAKE) measure-rc MEASURE_REFRESH=0 MEASURE_LAYER_RC=$(MEASURE_CASES)/layer_rc_refit.tcl \
	    MEASURE_RC_TABLE=$(MEASURE_CASES)/layer_rc_refit.txt > $(MEASURE_CASES)/rc_refit.log 2>&1 \
	    || { echo "control rc_refit: the check failed on its own measured values"; tail -12 $(MEASURE_CASES)/rc_refit.log; exit 1; }
	@grep '^M7 \|^layer_rc: PASS' $(MEASURE_CASES)/rc_refit.log
	$(call measure_case,rc_scaled,measure-rc MEASURE_LAYER_RC=$(MEASURE_CASES)/layer_rc_scaled.tcl \
	    MEASURE_RC_TABLE=$(MEASURE_CASES)/layer_rc_scaled.txt,^M7 .*FAIL$$)
	@! grep '^M[2-6] .*FAIL$$' $(MEASURE_CASES)/rc_scaled.log || { echo "case rc_scaled: another layer failed too"; exit 1; }
	$(call measure_case,rc_missing,measure-rc MEASURE_LAYER_RC=$(MEASURE_CASES)/no_such_layer_rc.tcl \
	    MEASURE_RC_TABLE=$(MEASURE_CASES)/layer_rc_missing.txt,^layer_rc: FAIL missing input)
	$(call measure_case,grt_garbled,measure-grt MEASURE_SIGNOFF_SLACKS=$(MEASURE_CASES)/signoff_garbled.slacks \
	    MEASURE_GRT_TABLE=$(MEASURE_CASES)/grt.txt,^slack_compare: FAIL .*unparsed line)
	$(call measure_case,margins_zero,measure-margins MEASURE_MARGINS=$(MEASURE_CASES)/margins_zero.txt \
	    MEASURE_MARGINS_TABLE=$(MEASURE_CASES)/margins.txt,^FAIL margin grt:)
	$(call measure_case,grt_period,measure-grt MEASURE_GRT_SLACKS=$(MEASURE_CASES)/grt_period.slacks \
	    MEASURE_GRT_TABLE=$(MEASURE_CASES)/grt_period.txt,^slack_compare: FAIL .* in func at 1000 ps)
	$(call measure_case,hold_shifted,measure-hold MEASURE_HOLD_SIGNOFF=$(MEASURE_CASES)/signoff_hold_shifted.slacks \
	    MEASURE_HOLD_TABLE=$(MEASURE_CASES)/hold_shifted.txt,^FAIL hold margin grt (func):)
	$(call measure_case,hold_shift_shifted,measure-hold \
	    MEASURE_HOLD_SHIFT_SIGNOFF=$(MEASURE_CASES)/signoff_shift_hold_shifted.slacks \
	    MEASURE_HOLD_TABLE=$(MEASURE_CASES)/hold_shift_shifted.txt,^FAIL hold margin grt (shift):)
	@! grep '^FAIL hold margin [a-z]* (func)' $(MEASURE_CASES)/hold_shift_shifted.log \
	    || { echo "case hold_shift_shifted: the functional mode failed too"; exit 1; }
	$(call measure_case,hold_shift_unjudged,measure-hold MEASURE_HOLD_SHIFT_SIGNOFF=$(MEASURE_LAYOUT)/signoff.hold.slacks \
	    MEASURE_HOLD_TABLE=$(MEASURE_CASES)/hold_shift_unjudged.txt,^slack_compare: FAIL two sign-off tables of mode func)
	$(call measure_case,hold_setup_table,measure-hold MEASURE_HOLD_SIGNOFF=$(MEASURE_LAYOUT)/signoff.slacks \
	    MEASURE_HOLD_TABLE=$(MEASURE_CASES)/hold_setup_table.txt,^slack_compare: FAIL .*setup slacks where hold slacks)
	$(call measure_case,hold_missing,measure-hold MEASURE_HOLD_MARGINS=$(MEASURE_CASES)/no_such_hold_margins.txt \
	    MEASURE_HOLD_TABLE=$(MEASURE_CASES)/hold_missing.txt,^slack_compare: FAIL cannot read)
	$(call measure_case,slvt_over_cap,measure-slvt MEASURE_NETLIST=$(MEASURE_TESTS)/slvt_over_cap.v,^slvt_cap: 3 of 8)
	$(call measure_case,slvt_missing,measure-slvt MEASURE_NETLIST=$(MEASURE_CASES)/no_such_netlist.v,FAIL missing input)
	$(call measure_case,estimate_unknown_net,measure-estimate MEASURE_PATH_NETS=$(MEASURE_CASES)/unknown_net.nets \
	    MEASURE_ESTIMATE_TABLE=$(MEASURE_CASES)/grt_rc.txt,^estimate_rc: FAIL 1 nets of the worst paths have no estimate parasitics: no_such_net)
	$(call measure_case,lengths_missing,measure-lengths MEASURE_LENGTHS_GRT=$(MEASURE_CASES)/no_such_grt.odb \
	    MEASURE_LENGTHS_TABLE=$(MEASURE_CASES)/lengths.txt,^route_lengths: FAIL missing input)
	$(call measure_case,util_thinned,measure-util MEASURE_FLOORPLAN_DEF=$(MEASURE_CASES)/floorplan_thinned.def,^FAIL utilization:)
	@echo "measure-cases: every check failed on its bad inputs"
