# ---------------------------------------------------------------------------
# views.mk : hand-off views of Gadulka-CSE-R named gadulka_cse_r
# ---------------------------------------------------------------------------

# The layout keeps the module name gadulka_cse, so handoff.mk writes its
# views under that name into a folder of their own. The copies that name
# the cell gadulka_cse_r are made from them in build/gadulka_cse_r/handoff,
# which must hold no other LEF or Liberty file, since the configurations
# compare every one there with gadulka_cse_r/views.
HANDOFF_OUT := $(FLOW_REPO)/build/gadulka_cse_r/handoff_flow
include $(FLOW_REPO)/scripts/handoff/handoff.mk

R_TOP     := gadulka_cse_r
R_HANDOFF := $(FLOW_REPO)/build/gadulka_cse_r/handoff
R_VIEWS   := $(R_SOURCE)/views

ifeq ($(abspath $(R_HANDOFF)),$(abspath $(HANDOFF_OUT)))
$(error the renamed views and the views of handoff.mk share $(R_HANDOFF))
endif

R_HANDOFF_VIEWS = $(patsubst $(HANDOFF_OUT)/$(HANDOFF_TOP)%,$(R_HANDOFF)/$(R_TOP)%,$(HANDOFF_VIEWS))
R_TEXT_VIEWS    = $(filter-out %.gds %.lib,$(R_HANDOFF_VIEWS))
R_LIB_VIEWS     = $(filter %.lib,$(R_HANDOFF_VIEWS))
R_COPIED_VIEWS  = $(R_TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(R_TOP)_$(corner).lib)
R_LAYOUT_FILES  = $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS)
R_VIEWS_MAKE    = $(MAKE) --no-print-directory -f $(R_SOURCE)/flow.mk

.PHONY: r-views r-views-renamed r-views-copy r-views-compare r-handoff-check

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The layout is never built from here. A missing file stops the views.
r-views:
	@for file in $(R_LAYOUT_FILES); do \
	    test -s $$file || { echo "r-views: FAIL no layout file $$file"; exit 1; }; \
	done
	$(R_VIEWS_MAKE) handoff-views
	$(R_VIEWS_MAKE) r-views-renamed

$(R_TEXT_VIEWS): $(R_HANDOFF)/$(R_TOP)%: $(HANDOFF_OUT)/$(HANDOFF_TOP)% $(R_SOURCE)/rename_views.py
	@mkdir -p $(R_HANDOFF)
	@$(PYTHON) $(R_SOURCE)/rename_views.py rename --old $(HANDOFF_TOP) --new $(R_TOP) $< $@

# The guarded tables are made again from the model and the timed arcs that
# the abstract step leaves in its log folder, with the L's guards.
R_GUARDED := $(HANDOFF_OUT)/guarded
R_GUARDS  := $(HANDOFF_GUARDS)

$(R_GUARDED)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.lib $(HANDOFF_SOURCE)/liberty_margin.py
	@mkdir -p $(R_GUARDED)
	@$(PYTHON) $(HANDOFF_SOURCE)/liberty_margin.py --model $(HANDOFF_LOGS)/lib_$*.model --timed $(HANDOFF_LOGS)/lib_$*.timed \
	    $(addprefix --guard ,$(R_GUARDS)) --out $@.new | sed 's/^liberty_margin:/liberty_margin: $*/'; \
	    test $${PIPESTATUS[0]} -eq 0
	@mv $@.new $@

$(R_LIB_VIEWS): $(R_HANDOFF)/$(R_TOP)%: $(R_GUARDED)/$(HANDOFF_TOP)% $(R_SOURCE)/rename_views.py
	@mkdir -p $(R_HANDOFF)
	@$(PYTHON) $(R_SOURCE)/rename_views.py rename --old $(HANDOFF_TOP) --new $(R_TOP) $< $@

$(R_HANDOFF)/$(R_TOP).gds: $(HANDOFF_OUT)/$(HANDOFF_TOP).gds $(R_SOURCE)/rename_gds.py
	@mkdir -p $(R_HANDOFF)
	@klayout -zz -rd in_gds=$< -rd out_gds=$@.new -rd old=$(HANDOFF_TOP) -rd new=$(R_TOP) \
	    -r $(R_SOURCE)/rename_gds.py
	@mv $@.new $@

# The manifest script heads its list with the L's cell name.
$(R_HANDOFF)/manifest.txt: handoff-force $(R_HANDOFF_VIEWS)
	@$(HANDOFF_SOURCE)/manifest.sh $@ "$(HANDOFF_RUN)" $(R_HANDOFF_VIEWS) > /dev/null
	@sed -i '1s/ $(HANDOFF_TOP)$$/ $(R_TOP)/' $@
	@cat $@

r-views-renamed: $(R_HANDOFF)/manifest.txt
	@others=$$(ls $(R_HANDOFF)/*.lef $(R_HANDOFF)/*.lib 2>/dev/null | grep -v '/$(R_TOP)\(_[A-Z][A-Z]\.lib\|\.lef\)$$'); \
	test -z "$$others" || { echo "r-views: FAIL $(R_HANDOFF) holds other views:" $$others; exit 1; }

r-views-copy:
	@for file in $(R_COPIED_VIEWS); do \
	    test -s $(R_HANDOFF)/$$file || { echo "r-views-copy: FAIL no $$file in $(R_HANDOFF)"; exit 1; }; \
	done
	mkdir -p $(R_VIEWS)
	cp $(addprefix $(R_HANDOFF)/,$(R_COPIED_VIEWS)) $(R_VIEWS)/

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each renamed view, read back with the old name, must equal the view that
# the checks below judge.
r-views-compare:
	@status=0; \
	for view in $(R_TEXT_VIEWS) $(R_LIB_VIEWS); do \
	    raw=$(HANDOFF_OUT)/$(HANDOFF_TOP)$${view#$(R_HANDOFF)/$(R_TOP)}; \
	    case $$view in *.lib) raw=$(R_GUARDED)/$${raw#$(HANDOFF_OUT)/};; esac; \
	    $(PYTHON) $(R_SOURCE)/rename_views.py compare --old $(HANDOFF_TOP) --new $(R_TOP) $$raw $$view || status=1; \
	done; \
	klayout -zz -rd in_gds=$(HANDOFF_OUT)/$(HANDOFF_TOP).gds -rd check_gds=$(R_HANDOFF)/$(R_TOP).gds \
	    -rd old=$(HANDOFF_TOP) -rd new=$(R_TOP) -r $(R_SOURCE)/rename_gds.py || status=1; \
	exit $$status

# handoff-check calls its checks in a make without -f, which reads the top
# make file and so the L's layout. Its checks are called here one by one,
# then the Liberty comparison under the 1.25 GHz grade's constraints. Every
# check runs, whatever the others found.
# The Liberty checks judge the guarded tables, and the LEF check is the
# derivative's copy, whose outline holds for a rectangle too.
R_CHECK_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CHECK_LIB_$(corner)=$(R_GUARDED)/$(HANDOFF_TOP)_$(corner).lib)
R_CHECK_TARGETS = r-handoff-check-lef $(filter-out handoff-check-lef,$(HANDOFF_CHECK_TARGETS))

.PHONY: r-handoff-check-lef
r-handoff-check-lef:
	$(HANDOFF_PYTHON) $(R_SOURCE)/check_lef.py --lef $(HANDOFF_CHECK_LEF) --def $(HANDOFF_DEF) --top $(HANDOFF_TOP)

r-handoff-check:
	@status=0; \
	for check in $(R_CHECK_TARGETS); do \
	    $(R_VIEWS_MAKE) $$check $(R_CHECK_LIBS) || { echo "r-handoff-check: $$check failed"; status=1; }; \
	done; \
	for grade in $(filter-out g100,$(HANDOFF_GRADES)); do \
	    echo "r-handoff-check: Liberty against flat timing, grade $$grade"; \
	    for check in handoff-check-liberty handoff-check-liberty-target; do \
	        $(R_VIEWS_MAKE) $$check HANDOFF_GRADE=$$grade $(R_CHECK_LIBS) \
	            || { echo "r-handoff-check: $$check failed at grade $$grade"; status=1; }; \
	    done; \
	done; \
	echo "r-handoff-check: renamed views against the checked ones"; \
	$(R_VIEWS_MAKE) r-views-compare || { echo "r-handoff-check: r-views-compare failed"; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

# The derivative's LEF check must fail on a moved pin and on a corner
# obstructed on every layer, and the comparison of a renamed view with its
# source on a view changed beyond the name.
R_VIEW_CASES = $(FLOW_REPO)/build/gadulka_cse_r/view_cases

.PHONY: r-handoff-cases
r-handoff-cases:
	@mkdir -p $(R_VIEW_CASES) $(HANDOFF_CASES)
	$(HANDOFF_TESTS)/handoff_lef_moved_pin.sh $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(R_VIEW_CASES)/moved_pin.lef clk 0.108
	$(HANDOFF_TESTS)/r_handoff_lef_notch.sh $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(R_VIEW_CASES)/notch.lef
	sed '0,/^\*DESIGN_FLOW/s/PIN_CAP NONE/PIN_CAP INPUT/' $(R_HANDOFF)/$(R_TOP)_SS.spef > $(R_VIEW_CASES)/$(R_TOP)_SS.spef
	@cmp -s $(R_HANDOFF)/$(R_TOP)_SS.spef $(R_VIEW_CASES)/$(R_TOP)_SS.spef && { echo "r-handoff-cases: the SPEF was not changed"; exit 1; } || true
	$(call handoff_case,r_lef_moved_pin,r-handoff-check-lef HANDOFF_CHECK_LEF=$(R_VIEW_CASES)/moved_pin.lef,^check_lef: pin clk: )
	$(call handoff_case,r_lef_notch,r-handoff-check-lef HANDOFF_CHECK_LEF=$(R_VIEW_CASES)/notch.lef,^check_lef: outline: .* inside the DEF.s outline, outside the LEF.s)
	@! $(PYTHON) $(R_SOURCE)/rename_views.py compare --old $(HANDOFF_TOP) --new $(R_TOP) \
	    $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef $(R_VIEW_CASES)/$(R_TOP)_SS.spef > $(R_VIEW_CASES)/compare.log 2>&1 \
	    || { echo "case r_rename_changed: the comparison passed"; exit 1; }
	@grep -m1 'FAIL' $(R_VIEW_CASES)/compare.log
	@echo "r-handoff-cases: every check failed on its bad input"
