# ---------------------------------------------------------------------------
# route.mk : clock tree, routing and final targets with content stamps
# ---------------------------------------------------------------------------

# Included by flow.mk after its stamps and stages, whose variables these
# targets use. Each stage saves its database, so a later stage restarts
# from the one whose inputs changed.

FLOW_CTS_INPUTS       = $(FLOW_STAMPS)/place.sha $(FLOW_SOURCE)/cts_prepare.tcl $(FLOW_SOURCE)/cts.tcl \
                        $(FLOW_REPO)/tools/tools.mk
FLOW_GRT_INPUTS       = $(FLOW_STAMPS)/cts.sha $(FLOW_SOURCE)/global_route.tcl $(FLOW_SOURCE)/global_route_repair.tcl
FLOW_ROUTE_INPUTS     = $(FLOW_STAMPS)/grt.sha
FLOW_ECO_INPUTS       = $(FLOW_STAMPS)/route.sha $(FLOW_SOURCE)/eco.tcl $(FLOW_SOURCE)/routed.tcl \
                        $(abspath $(KIT_EXTRACT_RC))
FLOW_RECOVERY_INPUTS  = $(FLOW_STAMPS)/eco.sha $(FLOW_SOURCE)/recovery.tcl $(FLOW_SOURCE)/routed.tcl
FLOW_FINAL_INPUTS     = $(FLOW_STAMPS)/recovery.sha $(FLOW_SOURCE)/gds_pins.py
FLOW_STAGE_REPORT     = $(FLOW_SOURCE)/stage_report.tcl $(FLOW_REPO)/scripts/clock_report.tcl \
                        $(abspath $(KIT_EXTRACT_RC))

$(eval $(call flow_stamp,cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_stamp,grt,$(FLOW_GRT_INPUTS)))
$(eval $(call flow_stamp,route,$(FLOW_ROUTE_INPUTS)))
$(eval $(call flow_stamp,eco,$(FLOW_ECO_INPUTS)))
$(eval $(call flow_stamp,recovery,$(FLOW_RECOVERY_INPUTS)))
$(eval $(call flow_stamp,final,$(FLOW_FINAL_INPUTS)))
$(eval $(call flow_stamp,cts_report,$(FLOW_STAMPS)/cts.sha $(FLOW_STAGE_REPORT)))
$(eval $(call flow_stamp,grt_report,$(FLOW_STAMPS)/grt.sha $(FLOW_STAGE_REPORT)))
$(eval $(call flow_stamp,route_report,$(FLOW_STAMPS)/recovery.sha $(FLOW_STAGE_REPORT)))
$(eval $(call flow_stamp,final_report,$(FLOW_STAMPS)/final.sha $(FLOW_STAGE_REPORT) $(FLOW_REPO)/scripts/layout_image.tcl))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The repairs after the tree and at global route keep the kit's setup and
# hold margins of the stage.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_CTS) HOLD_SLACK_MARGIN=$(KIT_HOLD_MARGIN_CTS)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha | $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_BUILD)/reports/asap7/gadulka_cse/base/congestion*.rpt
	$(FLOW_MAKE) do-grt SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_GRT) HOLD_SLACK_MARGIN=$(KIT_HOLD_MARGIN_GRT) \
	    PRE_GLOBAL_ROUTE_TCL=$(FLOW_SOURCE)/global_route.tcl POST_GLOBAL_ROUTE_TCL=$(FLOW_SOURCE)/global_route_repair.tcl

# The router's database is kept as 5_2_detailed_route.odb, the ECO writes
# 5_2_eco.odb, and the power recovery 5_2_route.odb, the name that the
# flow's fill step reads.
$(FLOW_RESULTS)/5_2_detailed_route.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# Router markers and timing repaired on the routed database
$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_STAMPS)/eco.sha | $(FLOW_RESULTS)/5_2_detailed_route.odb
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT=5_2_detailed_route.odb \
	    ECO_OUTPUT=$(FLOW_RESULTS)/5_2_eco.new.odb ECO_REPORT=$(FLOW_BUILD)/reports/eco.txt > /dev/null \
	    || { grep -A50 '^eco: FAIL' $(FLOW_LOGS)/5_2_eco.log || tail -20 $(FLOW_LOGS)/5_2_eco.log; exit 1; }
	mv $(FLOW_RESULTS)/5_2_eco.new.odb $@
	cat $(FLOW_BUILD)/reports/eco.txt

# Downsizing where the slack allows, after the ECO
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/recovery.sha | $(FLOW_RESULTS)/5_2_eco.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/recovery.tcl RUN_LOG_NAME_STEM=5_2_recovery RECOVERY_INPUT=5_2_eco.odb \
	    RECOVERY_OUTPUT=$(FLOW_RESULTS)/5_2_route.new.odb RECOVERY_REPORT=$(FLOW_BUILD)/reports/recovery.txt > /dev/null \
	    || { grep -A50 '^recovery: FAIL' $(FLOW_LOGS)/5_2_recovery.log || tail -20 $(FLOW_LOGS)/5_2_recovery.log; exit 1; }
	mv $(FLOW_RESULTS)/5_2_route.new.odb $@
	cat $(FLOW_BUILD)/reports/recovery.txt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/recovery.sha | $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# The final database and DEF are written before extraction, which drops
# the router's patches. The merged GDS gets its port shapes on drawn metal.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

$(FLOW_BUILD)/gadulka_cse.final.def: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.def $@.new
	mv $@.new $@

$(FLOW_BUILD)/gadulka_cse.final.gds: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/6_final.odb
	klayout -zz -rd in_gds=$(FLOW_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=gadulka_cse \
	    -r $(FLOW_SOURCE)/gds_pins.py > $(FLOW_LOGS)/6_3_gds_pins.log 2>&1 || { cat $(FLOW_LOGS)/6_3_gds_pins.log; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# $(call flow_report,STAGE,DATABASE,SDC,PARASITICS,LOG STEMS,EXTRA VARIABLES)
# The clock report runs once a corner, each with only that corner loaded.
define flow_report
$(FLOW_BUILD)/reports/$(1)_summary.txt: $(FLOW_STAMPS)/$(1)_report.sha | $(FLOW_RESULTS)/$(2)
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	    STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) STAGE_SUMMARY=$$@.new \
	    STAGE_LOGS="$(addprefix $(FLOW_LOGS)/,$(5))" $(6) > /dev/null
	for corner in slow fast; do \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_$$$$corner \
	        CORNERS=$$$$corner CLOCK_REPORT_DB=$(2) CLOCK_REPORT_SDC=$(FLOW_SDC) CLOCK_REPORT_PARASITICS=$(4) \
	        CLOCK_REPORT_TABLE=$(FLOW_BUILD)/reports/$(1)_clock_$$$$corner.txt > /dev/null || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/$(1)_clock_slow.txt $(FLOW_BUILD)/reports/$(1)_clock_fast.txt > $(FLOW_BUILD)/reports/$(1)_clock.txt
	mv $$@.new $$@
	@grep -v '^ \|^$$$$' $$@ | grep '^[a-z ]*:' ; cat $(FLOW_BUILD)/reports/$(1)_clock.txt
endef

$(eval $(call flow_report,cts,4_cts.odb,4_cts.sdc,placement,4_1_cts.log))
$(eval $(call flow_report,grt,5_1_grt.odb,5_1_grt.sdc,global_routing,5_1_grt.log,\
    STAGE_ROUTER_LOG=$(FLOW_LOGS)/5_1_grt.log))
$(eval $(call flow_report,route,5_route.odb,5_route.sdc,extract,5_2_route.log 5_3_fillcell.log,\
    STAGE_DRC=$(FLOW_BUILD)/reports/recovery_drc.rpt))
$(eval $(call flow_report,final,6_final.odb,6_final.sdc,extract,6_1_fill.log 6_report.log))

# Pictures come from the DEF in the viewer.
$(FLOW_BUILD)/gadulka_cse.routed.png: $(FLOW_STAMPS)/final_report.sha | $(FLOW_BUILD)/gadulka_cse.final.def
	cd $(FLOW_BUILD) && LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$(FLOW_BUILD)/gadulka_cse.final.def LAYOUT_IMAGE=$@ \
	    LAYOUT_VIEW=routed QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit -no_splash -no_init \
	    $(FLOW_REPO)/scripts/layout_image.tcl > $(FLOW_LOGS)/6_4_layout_image.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_4_layout_image.log; exit 1; }

.PHONY: flow-cts flow-grt flow-route flow-final
flow-cts: flow-place $(FLOW_BUILD)/reports/cts_summary.txt
flow-grt: flow-cts $(FLOW_BUILD)/reports/grt_summary.txt
flow-route: flow-grt $(FLOW_BUILD)/reports/route_summary.txt
flow-final: flow-route $(FLOW_BUILD)/reports/final_summary.txt $(FLOW_BUILD)/gadulka_cse.final.def \
            $(FLOW_BUILD)/gadulka_cse.final.gds $(FLOW_BUILD)/gadulka_cse.routed.png

# The clock report must fail on a tree with one SRAM clock pin off it, and
# on a missing database.
CLOCK_CASE = $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/scripts/clock_report.tcl CORNERS=slow \
             CLOCK_REPORT_SDC=$(FLOW_SDC) CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_TABLE=$(FLOW_BUILD)/clock_case.txt

.PHONY: flow-clock-case
flow-clock-case: flow-cts
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/tests/cases/clock_unjoined_sram.tcl RUN_LOG_NAME_STEM=clock_case_make > /dev/null
	! $(CLOCK_CASE) RUN_LOG_NAME_STEM=clock_case_unjoined CLOCK_REPORT_DB=4_cts_unjoined.odb > $(FLOW_BUILD)/clock_case.log 2>&1
	grep '^clock_report: FAIL SRAM u_sorted.bank1.ram has no clock net' $(FLOW_BUILD)/clock_case.log
	! $(CLOCK_CASE) RUN_LOG_NAME_STEM=clock_case_missing CLOCK_REPORT_DB=4_no_such_stage.odb > $(FLOW_BUILD)/clock_case.log 2>&1
	grep '^clock_report: FAIL .*4_no_such_stage.odb does not exist' $(FLOW_BUILD)/clock_case.log

# The ECO must fail on a port pin under an obstruction, which no rerouting
# mends, and on a missing database. The power recovery must refuse the
# same database, which it would otherwise route around the marker.
ECO_CASE = $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl ECO_ROUNDS=2 \
           ECO_OUTPUT=$(FLOW_BUILD)/eco_case.odb ECO_REPORT=$(FLOW_BUILD)/eco_case.txt
RECOVERY_CASE = $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/recovery.tcl \
                RECOVERY_OUTPUT=$(FLOW_BUILD)/recovery_case.odb RECOVERY_REPORT=$(FLOW_BUILD)/recovery_case.txt

.PHONY: flow-eco-case
flow-eco-case: $(FLOW_RESULTS)/5_2_detailed_route.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/tests/cases/eco_blocked_port.tcl RUN_LOG_NAME_STEM=eco_case_make > /dev/null
	! $(ECO_CASE) RUN_LOG_NAME_STEM=eco_case_blocked ECO_INPUT=5_2_blocked_port.odb > $(FLOW_BUILD)/eco_case.log 2>&1
	grep -A3 '^eco: FAIL [0-9]* real router markers left after 2 rounds:' $(FLOW_BUILD)/eco_case.log \
	    | grep '^  Short on M6, net:fp_data\[0\] obstruction:'
	! $(ECO_CASE) RUN_LOG_NAME_STEM=eco_case_missing ECO_INPUT=5_no_such_stage.odb > $(FLOW_BUILD)/eco_case.log 2>&1
	grep '^eco: FAIL .*5_no_such_stage.odb does not exist' $(FLOW_BUILD)/eco_case.log
	! $(RECOVERY_CASE) RUN_LOG_NAME_STEM=recovery_case_blocked RECOVERY_INPUT=5_2_blocked_port.odb \
	    > $(FLOW_BUILD)/recovery_case.log 2>&1
	grep '^recovery: FAIL [0-9]* real router markers on the input' $(FLOW_BUILD)/recovery_case.log

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Count, ties, keeping and clock of the spare cells in one stage database,
# the final one by default, and a table of the groups for ECOs. Like the
# other reports it has no database as a prerequisite, so it never starts
# the flow.
SPARE_STAGE ?= 6_final

.PHONY: flow-spare-report
flow-spare-report:
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_$(SPARE_STAGE) \
	    SPARE_REPORT_DB=$(SPARE_STAGE).odb SPARE_REPORT_TABLE=$(FLOW_BUILD)/reports/spare_groups_$(SPARE_STAGE).txt \
	    > /dev/null 2>&1 || { grep -h 'FAIL\|Error' $(FLOW_LOGS)/spare_report_$(SPARE_STAGE).log; exit 1; }
	@grep '^spare_report' $(FLOW_LOGS)/spare_report_$(SPARE_STAGE).log

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------

# Each rail fed at the bump feed points, with the specification's macro
# power; the sign-off check reads the same points from the power table.
$(FLOW_BUILD)/reports/ir.txt: $(FLOW_STAMPS)/final_report.sha $(FLOW_REPO)/scripts/ir_report.tcl \
                              $(FLOW_BUILD)/power_sources.toml | $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_REPO)/scripts/ir_report.tcl RUN_LOG_NAME_STEM=6_5_ir_report \
	    IR_REPORT_DB=6_final.odb IR_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    IR_REPORT_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	    IR_REPORT_LIMITS=$(FLOW_REPO)/signoff/gadulka_cse.limits.toml IR_REPORT_TABLE=$@.new > /dev/null
	mv $@.new $@
	cat $@

.PHONY: flow-ir
flow-ir: flow-final $(FLOW_BUILD)/reports/ir.txt

# ---------------------------------------------------------------------------
# Sign-off power table
# ---------------------------------------------------------------------------

.PHONY: flow-power-table
flow-power-table: $(FLOW_BUILD)/power_sources.toml
	tclsh $(FLOW_REPO)/scripts/power_table.tcl $< $(FLOW_REPO)/signoff/gadulka_cse.power.toml
