# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of the routed block and their checks
# ---------------------------------------------------------------------------

HANDOFF_SOURCE := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
HANDOFF_REPO   := $(abspath $(HANDOFF_SOURCE)/../..)
HANDOFF_OUT    ?= $(HANDOFF_REPO)/build/handoff
HANDOFF_STAMPS  = $(HANDOFF_OUT)/stamps
HANDOFF_LOGS    = $(HANDOFF_OUT)/logs
HANDOFF_CHECKS  = $(HANDOFF_OUT)/check$(HANDOFF_GRADE_SUFFIX)

ifeq ($(origin FLOW_LEFS),undefined)
include $(HANDOFF_REPO)/flow/flow.mk
endif

# HANDOFF_LAYOUT=DIR takes a saved copy of the flow's final results:
# 6_final.odb, 6_final.def and gadulka_cse.final.gds.
HANDOFF_LAYOUT ?=
ifeq ($(HANDOFF_LAYOUT),)
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(FLOW_BUILD)/gadulka_cse.final.def
HANDOFF_GDS ?= $(FLOW_BUILD)/gadulka_cse.final.gds
else
HANDOFF_ODB ?= $(abspath $(HANDOFF_LAYOUT))/6_final.odb
HANDOFF_DEF ?= $(abspath $(HANDOFF_LAYOUT))/6_final.def
HANDOFF_GDS ?= $(abspath $(HANDOFF_LAYOUT))/gadulka_cse.final.gds
endif

# Run that made the views, as the manifest names it
HANDOFF_RUN ?= unrecorded run

HANDOFF_TOP     := gadulka_cse
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

HANDOFF_MACRO_LIBS = $(KIT_MACRO_LIB_DIR)/fakeram_256x128.lib $(KIT_MACRO_LIB_DIR)/fakeram7_64x256.lib
HANDOFF_LIBS_SS    = $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_SLVT) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_TT    = $(KIT_LIB_TT_RVT) $(KIT_LIB_TT_LVT) $(KIT_LIB_TT_SLVT) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_FF    = $(KIT_LIB_FF_RVT) $(KIT_LIB_FF_LVT) $(KIT_LIB_FF_SLVT) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIB_ENV    = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))")

# The sign-off command times and extracts in the open tools, which also
# read the views at the tile. Plain openroad cannot read the engine's
# databases, so it takes the DEF.
HANDOFF_TIMER   = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA     = sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_PYTHON ?= python3

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_TOP),.gds .lef .v .phys.v \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) _g125.func.sdc)

.PHONY: handoff handoff-views handoff-check handoff-cases handoff-force
handoff-force:

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a view's inputs and is rewritten only when
# they change. Stamps of other views among the inputs are brought up first.
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: handoff-force $(filter %.sha,$(2))
	@mkdir -p $(HANDOFF_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

$(eval $(call handoff_stamp,gds,$(HANDOFF_GDS)))
$(eval $(call handoff_stamp,abstract,$(HANDOFF_ODB) $(HANDOFF_SOURCE)/abstract.tcl))
$(eval $(call handoff_stamp,spef,$(HANDOFF_DEF) $(FLOW_LEFS) $(KIT_RCX_RULES) $(HANDOFF_SOURCE)/extract.tcl))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_stamp,sdc_$(mode),$(HANDOFF_STAMPS)/spef.sha \
    $(HANDOFF_ODB) $(HANDOFF_REPO)/constraints/$(HANDOFF_TOP).$(mode).sdc /opt/signoff/sdc.tcl \
    $(HANDOFF_SOURCE)/resolve_sdc.tcl $(sort $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,lib_$(corner),$(HANDOFF_STAMPS)/spef.sha \
    $(HANDOFF_STAMPS)/sdc_func.sha $(HANDOFF_ODB) $(HANDOFF_SOURCE)/timing_model.tcl $(HANDOFF_SOURCE)/liberty_margin.py $(HANDOFF_SOURCE)/handoff.mk \
    $(HANDOFF_LIBS_$(corner)))))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF_OUT)/$(HANDOFF_TOP).gds: $(HANDOFF_STAMPS)/gds.sha
	cp $(HANDOFF_GDS) $@.new
	mv $@.new $@

$(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_OUT)/$(HANDOFF_TOP).phys.v &: \
        $(HANDOFF_STAMPS)/abstract.sha
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: abstract and netlists"
	@cd $(HANDOFF_OUT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_OUT)/$(HANDOFF_TOP).lef \
	    HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).phys.v \
	    $(PNR) $(HANDOFF_SOURCE)/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_LOGS)/abstract.log

# The layout engine's own extraction read net capacitances 18% over
# sign-off's (median) with the same rules, so the open tool extracts.
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef)

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/spef.sha
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: extraction"
	@cd $(HANDOFF_OUT) && HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_RULES=$(KIT_RCX_RULES) \
	    HANDOFF_SPEFS="$(addsuffix .new,$(HANDOFF_SPEFS))" \
	    $(HANDOFF_TIMER) $(HANDOFF_SOURCE)/extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/extract.log; exit 1; }
	@for spef in $(HANDOFF_SPEFS); do mv $$spef.new $$spef; done

define handoff_sdc
$(HANDOFF_OUT)/$(HANDOFF_TOP).$(1).sdc: $(HANDOFF_STAMPS)/sdc_$(1).sha | $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) constraints"
	@cd $(HANDOFF_OUT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_LIB_ENV) \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef) \
	    HANDOFF_MODE=$(1) HANDOFF_MODE_SDC=$(HANDOFF_REPO)/constraints/$(HANDOFF_TOP).$(1).sdc HANDOFF_SDC=$$@ \
	    $(PNR) $(HANDOFF_SOURCE)/resolve_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/sdc_$(1).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# The 1.25 GHz grade's functional constraints, resolved with its period.
# Every other view serves both grades.
$(eval $(call handoff_stamp,sdc_g125,$(HANDOFF_STAMPS)/sdc_func.sha $(HANDOFF_REPO)/constraints/grade.mk))

$(HANDOFF_OUT)/$(HANDOFF_TOP)_g125.func.sdc: $(HANDOFF_STAMPS)/sdc_g125.sha | $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: func constraints of the 1.25 GHz grade"
	@cd $(HANDOFF_OUT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_LIB_ENV) \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef) \
	    HANDOFF_MODE="func, 1.25 GHz grade" HANDOFF_MODE_SDC=$(HANDOFF_REPO)/constraints/$(HANDOFF_TOP).func.sdc \
	    CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) HANDOFF_SDC=$@ \
	    $(PNR) $(HANDOFF_SOURCE)/resolve_sdc.tcl > $(HANDOFF_LOGS)/sdc_g125.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/sdc_g125.log; exit 1; }

# The model's tables are then moved to the block's own timing of each port
# wherever they lay on the optimistic side of it. The layout engine, which
# does that timing, reads an output buffer up to 0.9 ps faster than the
# sign-off timer into loads beyond the block's own (HB1xp67 into 25 fF), so
# the late clock-to-output tables carry 1 ps more. Every other kind of arc
# carries 0.5 ps, since the two timers also part by up to 0.30 ps on early
# and hold arcs (Gadulka-CSE-R, release 3.0) and read one port of release
# 4.0's L optimistic at TT by more than 0.05 ps with the late guard alone
# (run 102).
HANDOFF_LATE_GUARD = 1.0
HANDOFF_GUARDS     = late=$(HANDOFF_LATE_GUARD) setup=0.5 hold=0.5 early=0.5

define handoff_lib
$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).lib: $(HANDOFF_STAMPS)/lib_$(1).sha | $(HANDOFF_SPEFS) $(HANDOFF_OUT)/$(HANDOFF_TOP).func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: timing abstract at $(1)"
	@cd $(HANDOFF_OUT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).spef HANDOFF_SDC=$(HANDOFF_OUT)/$(HANDOFF_TOP).func.sdc \
	    HANDOFF_LIB=$$@ HANDOFF_MODEL=$(HANDOFF_LOGS)/lib_$(1).model HANDOFF_TIMED=$(HANDOFF_LOGS)/lib_$(1).timed \
	    $(PNR) $(HANDOFF_SOURCE)/timing_model.tcl > $(HANDOFF_LOGS)/lib_$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/lib_$(1).log; exit 1; }
	@$(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/liberty_margin.py --model $(HANDOFF_LOGS)/lib_$(1).model \
	    --timed $(HANDOFF_LOGS)/lib_$(1).timed $(addprefix --guard ,$(HANDOFF_GUARDS)) --out $$@.new | tee $(HANDOFF_LOGS)/margin_$(1).log \
	    | sed 's/^liberty_margin:/liberty_margin: $(1)/'; test $$$${PIPESTATUS[0]} -eq 0
	@mv $$@.new $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(corner))))

# The manifest is written on every run, since it names the commit and run.
$(HANDOFF_OUT)/manifest.txt: handoff-force $(HANDOFF_VIEWS)
	$(HANDOFF_SOURCE)/manifest.sh $@ "$(HANDOFF_RUN)" $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_OUT)/manifest.txt

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

HANDOFF_CHECK_LEF     ?= $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_OUT)/$(HANDOFF_TOP).v
HANDOFF_CHECK_SPEFS   ?= $(HANDOFF_SPEFS)
HANDOFF_CHECK_LIB_SS  ?= $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.lib
HANDOFF_CHECK_LIB_TT  ?= $(HANDOFF_OUT)/$(HANDOFF_TOP)_TT.lib
HANDOFF_CHECK_LIB_FF  ?= $(HANDOFF_OUT)/$(HANDOFF_TOP)_FF.lib
HANDOFF_ABSTRACT_SLACKS ?= $(HANDOFF_CHECKS)

# HANDOFF_GRADE=g125 compares the abstract with flat timing under the
# 1.25 GHz grade's resolved constraints, in a check folder of its own. The
# views are the same at both grades. Empty or g100 is the 1.0 GHz grade.
HANDOFF_GRADES       := g100 g125
HANDOFF_GRADE        ?=
ifneq ($(filter-out $(HANDOFF_GRADES),$(HANDOFF_GRADE)),)
$(error HANDOFF_GRADE is "$(HANDOFF_GRADE)", which is none of: $(HANDOFF_GRADES))
endif
HANDOFF_GRADE_SUFFIX  = $(if $(filter-out g100,$(HANDOFF_GRADE)),_$(HANDOFF_GRADE))
HANDOFF_GRADE_NOTE    = $(if $(HANDOFF_GRADE_SUFFIX), under the $(HANDOFF_GRADE) constraints)
HANDOFF_CHECK_SDC    ?= $(HANDOFF_OUT)/$(HANDOFF_TOP)$(HANDOFF_GRADE_SUFFIX).func.sdc

.PHONY: handoff-check-lef handoff-check-liberty handoff-check-liberty-target handoff-check-link handoff-check-spef \
        handoff-check-grades
HANDOFF_CHECK_TARGETS = handoff-check-lef handoff-check-liberty handoff-check-liberty-target handoff-check-link \
                        handoff-check-spef

# Every check runs, whatever the others found.
handoff-check:
	@status=0; \
	for check in $(HANDOFF_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || { echo "handoff-check: $$check failed"; status=1; }; \
	done; \
	exit $$status

handoff-check-lef:
	$(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/check_lef.py --lef $(HANDOFF_CHECK_LEF) --def $(HANDOFF_DEF) --top $(HANDOFF_TOP)

handoff-check-spef:
	$(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/check_spef.py --netlist $(HANDOFF_CHECK_NETLIST) --top $(HANDOFF_TOP) \
	    --spef $(HANDOFF_CHECK_SPEFS)

handoff-check-link:
	@mkdir -p $(HANDOFF_CHECKS)
	@LINK_LEFS="$(FLOW_LEFS)" LINK_LIBS="$(HANDOFF_LIBS_SS)" LINK_NETLIST=$(HANDOFF_CHECK_NETLIST) \
	    LINK_TOP=$(HANDOFF_TOP) LINK_BLOCK_LEF=$(HANDOFF_CHECK_LEF) \
	    LINK_BLOCK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_LIB_$(corner)))" \
	    $(HANDOFF_TIMER) $(HANDOFF_SOURCE)/check_link.tcl > $(HANDOFF_CHECKS)/link.log 2>&1; \
	    status=$$?; grep '^check_link' $(HANDOFF_CHECKS)/link.log || tail -5 $(HANDOFF_CHECKS)/link.log; exit $$status

# Flat timing of the routed netlist against the abstract in a wrapper, at
# each corner, under the resolved functional constraints with the budgets
# counted from the clock port. Setup is compared at SS and TT, hold at TT
# and FF. A port slack better through the abstract than flat by more than
# 0.05 ps fails. Pessimistic deviations beyond 1 ps and 1% are listed
# against the target.
HANDOFF_COMPARE_SS = setup
HANDOFF_COMPARE_TT = setup,hold
HANDOFF_COMPARE_FF = hold

# rst_n is bounded by a maximum delay that ignores clock latency, which a
# Liberty setup arc cannot carry, so its setup slack is listed, not compared.
HANDOFF_COMPARE_SKIP = --skip rst_n:setup

# Port constraints and the wrapper keep their date while their content
# holds, so that the flat tables are not timed again for nothing.
$(HANDOFF_CHECKS)/port.sdc: $(HANDOFF_CHECK_SDC) $(HANDOFF_SOURCE)/check_liberty.py
	@mkdir -p $(HANDOFF_CHECKS)
	@$(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/check_liberty.py sdc --sdc $< --out $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF_CHECKS)/wrapper.v: $(HANDOFF_CHECK_NETLIST) $(HANDOFF_SOURCE)/check_liberty.py
	@mkdir -p $(HANDOFF_CHECKS)
	@$(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/check_liberty.py wrapper --netlist $< --top $(HANDOFF_TOP) \
	    --wrapper $(HANDOFF_TOP)_wrapper --out $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define handoff_slack
$(HANDOFF_CHECKS)/flat_$(1).slack: $(HANDOFF_CHECK_NETLIST) $(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).spef \
        $(HANDOFF_CHECKS)/port.sdc $(HANDOFF_SOURCE)/port_slack.tcl
	@echo "handoff: flat port slacks at $(1)$(HANDOFF_GRADE_NOTE)"
	@SLACK_LIBS="$(HANDOFF_LIBS_$(1))" SLACK_NETLIST=$(HANDOFF_CHECK_NETLIST) SLACK_TOP=$(HANDOFF_TOP) \
	    SLACK_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(1).spef SLACK_SDC=$(HANDOFF_CHECKS)/port.sdc SLACK_TABLE=$$@ \
	    $(HANDOFF_STA) $(HANDOFF_SOURCE)/port_slack.tcl > $(HANDOFF_CHECKS)/flat_$(1).log 2>&1 \
	    || { grep '^port_slack' $(HANDOFF_CHECKS)/flat_$(1).log || tail -5 $(HANDOFF_CHECKS)/flat_$(1).log; exit 1; }

$(HANDOFF_ABSTRACT_SLACKS)/abstract_$(1).slack: $(HANDOFF_CHECK_LIB_$(1)) $(HANDOFF_CHECKS)/wrapper.v \
        $(HANDOFF_CHECKS)/port.sdc $(HANDOFF_SOURCE)/port_slack.tcl
	@echo "handoff: abstract port slacks at $(1)$(HANDOFF_GRADE_NOTE)"
	@SLACK_LIBS="$(HANDOFF_LIBS_$(1)) $(HANDOFF_CHECK_LIB_$(1))" SLACK_NETLIST=$(HANDOFF_CHECKS)/wrapper.v \
	    SLACK_TOP=$(HANDOFF_TOP)_wrapper SLACK_SDC=$(HANDOFF_CHECKS)/port.sdc SLACK_TABLE=$$@ \
	    $(HANDOFF_STA) $(HANDOFF_SOURCE)/port_slack.tcl > $$@.log 2>&1 \
	    || { grep '^port_slack' $$@.log || tail -5 $$@.log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slack,$(corner))))

# The first target fails on any port that the abstract times better than
# flat timing. The second also fails on pessimism beyond 1 ps and 1%, the
# abstract's accuracy target.
handoff-check-liberty handoff-check-liberty-target: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).slack \
                       $(HANDOFF_ABSTRACT_SLACKS)/abstract_$(corner).slack)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in SS) checks=$(HANDOFF_COMPARE_SS);; TT) checks=$(HANDOFF_COMPARE_TT);; *) checks=$(HANDOFF_COMPARE_FF);; esac; \
	    $(HANDOFF_PYTHON) $(HANDOFF_SOURCE)/check_liberty.py compare --corner $$corner --checks $$checks \
	        --flat $(HANDOFF_CHECKS)/flat_$$corner.slack --abstract $(HANDOFF_ABSTRACT_SLACKS)/abstract_$$corner.slack \
	        $(HANDOFF_COMPARE_SKIP) $(if $(filter %-target,$@),--target) || status=1; \
	done; \
	exit $$status

# Both comparisons at every grade, whatever the others found
handoff-check-grades:
	@status=0; \
	for grade in $(HANDOFF_GRADES); do \
	    echo "handoff: Liberty against flat timing, grade $$grade"; \
	    for check in handoff-check-liberty handoff-check-liberty-target; do \
	        $(MAKE) --no-print-directory $$check HANDOFF_GRADE=$$grade \
	            || { echo "handoff-check-grades: $$check failed at grade $$grade"; status=1; }; \
	    done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

HANDOFF_CASES = $(HANDOFF_OUT)/cases
HANDOFF_TESTS = $(HANDOFF_REPO)/tests/cases
HANDOFF_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call handoff_case,NAME,TARGET AND VARIABLES,EXPECTED LINE)
define handoff_case
	@echo "== case $(1)"
	@! $(HANDOFF_MAKE) $(2) > $(HANDOFF_CASES)/$(1).log 2>&1 || { echo "case $(1): the check passed"; exit 1; }
	@grep -m2 -e '$(3)' $(HANDOFF_CASES)/$(1).log || { echo "case $(1): failed, not as expected"; tail -5 $(HANDOFF_CASES)/$(1).log; exit 1; }
endef

# Each check must fail on a damaged view, and the LEF and SPEF checks on a
# missing one, each for the reason that the case gives. The Liberty cases
# cut one port's constraint tables, which makes that port optimistic.
handoff-cases: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).slack)
	@mkdir -p $(HANDOFF_CASES)/setup_reduced $(HANDOFF_CASES)/hold_reduced $(HANDOFF_CASES)/setup_raised
	$(HANDOFF_TESTS)/handoff_lef_moved_pin.sh $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_CASES)/moved_pin.lef clk 0.108
	$(HANDOFF_TESTS)/handoff_lib_scaled.sh $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.lib $(HANDOFF_CASES)/scaled_SS.lib in_valid 0.9
	$(HANDOFF_TESTS)/handoff_lib_scaled.sh $(HANDOFF_OUT)/$(HANDOFF_TOP)_FF.lib $(HANDOFF_CASES)/scaled_FF.lib 'scan_in[13]' 0.8
	$(HANDOFF_TESTS)/handoff_lib_scaled.sh $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.lib $(HANDOFF_CASES)/raised_SS.lib in_valid 1.5
	$(HANDOFF_TESTS)/handoff_netlist_unknown_cell.sh $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_CASES)/unknown_cell.v \
	    "$$(grep -m1 -o 'BUFx2_ASAP7_75t_R input[0-9]*' $(HANDOFF_OUT)/$(HANDOFF_TOP).v | cut -d' ' -f2)" NOSUCHBUF_ASAP7_75t_R
	$(HANDOFF_TESTS)/handoff_spef_dropped_net.sh $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef $(HANDOFF_CASES)/dropped_net_SS.spef \
	    "$$(grep -m1 -o ' net[0-9]*$$' $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef | tr -d ' ')"
	$(call handoff_case,lef_moved_pin,handoff-check-lef HANDOFF_CHECK_LEF=$(HANDOFF_CASES)/moved_pin.lef,^check_lef: pin clk: )
	$(call handoff_case,lef_missing,handoff-check-lef HANDOFF_CHECK_LEF=$(HANDOFF_CASES)/no_such.lef,^check_lef: FAIL cannot read)
	$(call handoff_case,lib_setup_reduced,handoff-check-liberty HANDOFF_CHECK_LIB_SS=$(HANDOFF_CASES)/scaled_SS.lib \
	    HANDOFF_ABSTRACT_SLACKS=$(HANDOFF_CASES)/setup_reduced,^check_liberty: SS in_valid setup: .* optimistic by )
	$(call handoff_case,lib_hold_reduced,handoff-check-liberty HANDOFF_CHECK_LIB_FF=$(HANDOFF_CASES)/scaled_FF.lib \
	    HANDOFF_ABSTRACT_SLACKS=$(HANDOFF_CASES)/hold_reduced,^check_liberty: FF scan_in.13. hold: .* optimistic by )
	$(call handoff_case,lib_setup_raised,handoff-check-liberty-target HANDOFF_CHECK_LIB_SS=$(HANDOFF_CASES)/raised_SS.lib \
	    HANDOFF_ABSTRACT_SLACKS=$(HANDOFF_CASES)/setup_raised,^check_liberty: SS in_valid setup: .* pessimistic by )
	$(call handoff_case,link_unknown_cell,handoff-check-link HANDOFF_CHECK_NETLIST=$(HANDOFF_CASES)/unknown_cell.v,^check_link: FAIL .*unknown_cell.v does not link)
	$(call handoff_case,spef_dropped_net,handoff-check-spef HANDOFF_CHECK_SPEFS=$(HANDOFF_CASES)/dropped_net_SS.spef,^check_spef: .*no D_NET for net[0-9]* )
	$(call handoff_case,spef_missing,handoff-check-spef HANDOFF_CHECK_SPEFS=$(HANDOFF_CASES)/no_such.spef,^check_spef: FAIL cannot read)
	@echo "handoff-cases: every check failed on its bad inputs"
