# ---------------------------------------------------------------------------
# cases.mk : floorplan check cases on the placed rectangle
# ---------------------------------------------------------------------------

R_CASES = $(FLOW_BUILD)/cases

# NAME EXPECTED: the check on $(R_CASES)/NAME.def must fail, and its log
# must hold a line that starts with EXPECTED.
r_case_check = cd $(FLOW_BUILD) && $(FLOW_CHECK_ENV) CHECK_PLACED_DEF=$(R_CASES)/$(1).def \
	$(FLOW_VIEWER) -exit -no_splash -no_init $(R_SOURCE)/floorplan_check.tcl > $(R_CASES)/$(1).log 2>&1; \
	status=$$?; found=$$(grep -m1 -- '^$(2)' $(R_CASES)/$(1).log); \
	if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed"; result=1; \
	elif [ -z "$$found" ]; then echo "$(1): FAIL, no line '$(2)'"; result=1; \
	else echo "$(1): pass, $$found"; result=0; fi; \
	grep '^FAIL\|passed' $(R_CASES)/$(1).log | sed 's/^/    /'; exit $$result

.PHONY: r-floorplan-cases r-flipped-macro-case r-spare-missing-case r-clock-moved-case
r-floorplan-cases: r-flipped-macro-case r-spare-missing-case r-clock-moved-case

# Sorted bank 1 turned to face west
r-flipped-macro-case: r-place
	@mkdir -p $(R_CASES)
	@$(FLOW_REPO)/tests/cases/floorplan_flipped_macro.sh $(FLOW_BUILD)/gadulka_cse.placed.def $(R_CASES)/$@.def
	@$(call r_case_check,$@,FAIL orientation: u_sorted.bank1.ram)

# One spare group fewer than planned
r-spare-missing-case: r-place
	@mkdir -p $(R_CASES)
	@$(FLOW_REPO)/tests/cases/floorplan_spare_missing.sh $(FLOW_BUILD)/gadulka_cse.placed.def $(R_CASES)/$@.def
	@$(call r_case_check,$@,FAIL spares: )

# clk 20 um south of the east edge's middle
r-clock-moved-case: r-place
	@mkdir -p $(R_CASES)
	@$(FLOW_REPO)/tests/cases/r_floorplan_clock_moved.sh $(FLOW_BUILD)/gadulka_cse.placed.def $(R_CASES)/$@.def
	@$(call r_case_check,$@,FAIL pin_sides: )
