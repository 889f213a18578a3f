# ---------------------------------------------------------------------------
# route.mk : routing of a metal-only patch on the released layout
# ---------------------------------------------------------------------------

ECO_ROUTE_STAGE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# ECO_ROUTED_DEF and ECO_ROUTE_DIR name targets, so they must be set before
# this file is included.
#
# A touched net routes whole when the patched DEF holds no wiring for it.
# Where the patched DEF still holds the net's released wiring, that wiring
# stays. Its stubs to pins that the net lost are pruned, on M1 to M4 only,
# and each pin that it gained gets a branch to the nearest released M2 to
# M4 segment. Spare output nets and tie nets carry no released wiring that
# matters, so the patch clears theirs.
#
# ECO_BASE_DEF, where given, is the released DEF that the patch was made
# from. It must then agree outside the touched nets as well, and so must the
# touched nets' wiring above the top layer. A patch that took such wiring
# away changes those masks, which ECO_ALLOW_HELD_CHANGES=1 lets pass with a
# list in the report.
ECO_PATCHED_DEF        ?= $(ECO_BUILD)/patch/patched.def
ECO_TOUCHED_NETS       ?= $(ECO_BUILD)/patch/touched_nets.txt
ECO_ROUTE_DIR          ?= $(ECO_BUILD)/route
ECO_ROUTED_DEF         ?= $(ECO_BUILD)/$(TOP).routed.def
ECO_BASE_DEF           ?=
ECO_ALLOW_HELD_CHANGES ?= 0

# New wiring stays on M2 to M4, with M1 for pin access. M5 opens only when
# ECO_ROUTE_TOP_LAYER names it, and the stage refuses anything higher.
ECO_ROUTE_BOTTOM_LAYER ?= M2
ECO_ROUTE_TOP_LAYER    ?= M4
ECO_ROUTE_TIME_LIMIT   ?= 1800

# A branch whose tap leaves a marker is routed again to another tap, at
# most this many times in all.
ECO_ROUTE_TRIES        ?= 4

ECO_ROUTE_SESSION = env ECO_LEFS="$(FLOW_LEFS)" ECO_TOUCHED_NETS=$(ECO_TOUCHED_NETS) \
                    ECO_ROUTE_BOTTOM_LAYER=$(ECO_ROUTE_BOTTOM_LAYER) ECO_ROUTE_TOP_LAYER=$(ECO_ROUTE_TOP_LAYER)
ECO_SPLICE        = $(PYTHON) $(ECO_ROUTE_STAGE)/splice_def.py
ECO_COMPARE       = $(ECO_SPLICE) compare --patched $(ECO_PATCHED_DEF) --touched $(ECO_TOUCHED_NETS) \
                    --allowed-layers $(ECO_ROUTE_DIR)/route/allowed_layers.txt --lef $(FLOW_LEFS)

# ---------------------------------------------------------------------------
# Input stamp
# ---------------------------------------------------------------------------

# The stamp holds the hashes of the inputs and the settings, and is
# rewritten only when they change.
ECO_ROUTE_INPUTS = $(ECO_PATCHED_DEF) $(ECO_TOUCHED_NETS) $(ECO_BASE_DEF) $(FLOW_LEFS) \
                   $(addprefix $(ECO_ROUTE_STAGE)/,route_patch.tcl splice_def.py taps.py route.mk) flow/routed.tcl
ECO_ROUTE_SETTINGS = $(ECO_ROUTE_BOTTOM_LAYER) $(ECO_ROUTE_TOP_LAYER) $(ECO_ROUTE_TIME_LIMIT) $(ECO_ROUTE_TRIES) $(THREADS) $(ECO_BASE_DEF) \
                     $(ECO_ALLOW_HELD_CHANGES)

$(ECO_ROUTE_DIR)/inputs.sha: eco-route-force
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_ROUTE_INPUTS) && echo "settings $(ECO_ROUTE_SETTINGS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-route: inputs changed"; fi

.PHONY: eco-route-force
eco-route-force:

# ---------------------------------------------------------------------------
# Routing, splice and checks
# ---------------------------------------------------------------------------

# The session routes in route/, the splice writes routed.def, and the
# spliced DEF is read back whole in check/. The routed DEF is published
# only once every check has passed.
$(ECO_ROUTED_DEF): $(ECO_ROUTE_DIR)/inputs.sha
	rm -rf $@ $(ECO_ROUTE_DIR)/route $(ECO_ROUTE_DIR)/check $(ECO_ROUTE_DIR)/routed.def $(ECO_ROUTE_DIR)/*.txt
	mkdir -p $(ECO_ROUTE_DIR)/route $(ECO_ROUTE_DIR)/check $(dir $@)
	date +%s.%N > $(ECO_ROUTE_DIR)/started
	@touch $(ECO_ROUTE_DIR)/excluded_taps.txt; \
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	    echo "eco-route: try $$try"; \
	    rm -rf $(ECO_ROUTE_DIR)/route $(ECO_ROUTE_DIR)/check; mkdir -p $(ECO_ROUTE_DIR)/route $(ECO_ROUTE_DIR)/check; \
	    if ! $(ECO_ROUTE_SESSION) ECO_ROUTE_STEP=route ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) \
	        ECO_ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) ECO_ROUTE_DIR=$(ECO_ROUTE_DIR)/route \
	        ECO_TAP_EXCLUDE=$(ECO_ROUTE_DIR)/excluded_taps.txt \
	        $(PNR) $(ECO_ROUTE_STAGE)/route_patch.tcl > $(ECO_ROUTE_DIR)/route/route.log 2>&1; then \
	        grep -h -A40 '^eco-route: FAIL' $(ECO_ROUTE_DIR)/route/route.log || tail -30 $(ECO_ROUTE_DIR)/route/route.log; \
	        test -f $(ECO_ROUTE_DIR)/route/route_drc.rpt -a -f $(ECO_ROUTE_DIR)/route/branches.txt || exit 1; \
	        $(PYTHON) $(ECO_ROUTE_STAGE)/taps.py --markers $(ECO_ROUTE_DIR)/route/route_drc.rpt \
	            $(ECO_ROUTE_DIR)/route/branches.txt > $(ECO_ROUTE_DIR)/marked_taps.txt || exit 1; \
	    else \
	        cat $(ECO_ROUTE_DIR)/route/route_report.txt; \
	        $(ECO_SPLICE) splice --patched $(ECO_PATCHED_DEF) --session $(ECO_ROUTE_DIR)/route/session.def \
	            --touched $(ECO_TOUCHED_NETS) --branches $(ECO_ROUTE_DIR)/route/branches.txt --lef $(FLOW_LEFS) \
	            --out $(ECO_ROUTE_DIR)/routed.def || exit 1; \
	        $(ECO_COMPARE) --routed $(ECO_ROUTE_DIR)/routed.def $(if $(ECO_BASE_DEF),--base $(ECO_BASE_DEF)) \
	            $(if $(filter 1,$(ECO_ALLOW_HELD_CHANGES)),--allow-held-changes) --report $(ECO_ROUTE_DIR)/compare.txt || exit 1; \
	        $(ECO_ROUTE_SESSION) ECO_ROUTE_STEP=check ECO_CHECK_DEF=$(ECO_ROUTE_DIR)/routed.def \
	            ECO_ROUTE_DIR=$(ECO_ROUTE_DIR)/check ECO_BRANCH_PLAN=$(ECO_ROUTE_DIR)/route/branches.txt \
	            $(PNR) $(ECO_ROUTE_STAGE)/route_patch.tcl > $(ECO_ROUTE_DIR)/check/check.log 2>&1 && exit 0; \
	        grep -h -A40 '^eco-route: FAIL' $(ECO_ROUTE_DIR)/check/check.log || tail -30 $(ECO_ROUTE_DIR)/check/check.log; \
	        test -s $(ECO_ROUTE_DIR)/check/marked_nets.txt || exit 1; \
	        $(PYTHON) $(ECO_ROUTE_STAGE)/taps.py --nets $(ECO_ROUTE_DIR)/check/marked_nets.txt \
	            $(ECO_ROUTE_DIR)/route/branches.txt > $(ECO_ROUTE_DIR)/marked_taps.txt || exit 1; \
	    fi; \
	    echo "eco-route: taps passed over from the next try:"; cat $(ECO_ROUTE_DIR)/marked_taps.txt; \
	    cat $(ECO_ROUTE_DIR)/marked_taps.txt >> $(ECO_ROUTE_DIR)/excluded_taps.txt; \
	done; \
	echo "eco-route: FAIL markers remain after $(ECO_ROUTE_TRIES) tries"; exit 1
	{ cat $(ECO_ROUTE_DIR)/route/route_report.txt; echo; cat $(ECO_ROUTE_DIR)/route/branches.txt; echo; \
	  cat $(ECO_ROUTE_DIR)/compare.txt; echo; \
	  cat $(ECO_ROUTE_DIR)/check/check_report.txt; \
	  awk -v now=$$(date +%s.%N) '{ printf "%-34s %.1f s\n", "Run time of the stage", now - $$1 }' $(ECO_ROUTE_DIR)/started; \
	} > $(ECO_ROUTE_DIR)/report.txt
	cp $(ECO_ROUTE_DIR)/routed.def $@.new
	mv $@.new $@
	sed -n '/^Check of the spliced DEF/,$$p' $(ECO_ROUTE_DIR)/report.txt

.PHONY: eco-route
eco-route: $(ECO_ROUTED_DEF)

# ---------------------------------------------------------------------------
# Comparison on a faulty DEF
# ---------------------------------------------------------------------------

# One segment of a held net is moved by one track in a copy of the routed
# DEF. The target passes only if the comparison fails on that net.
.PHONY: eco-route-case
eco-route-case: $(ECO_ROUTED_DEF)
	rm -rf $(ECO_ROUTE_DIR)/case
	mkdir -p $(ECO_ROUTE_DIR)/case
	$(ECO_SPLICE) shift --routed $(ECO_ROUTED_DEF) --touched $(ECO_TOUCHED_NETS) \
	    --out $(ECO_ROUTE_DIR)/case/shifted.def > $(ECO_ROUTE_DIR)/case/shift.log
	cat $(ECO_ROUTE_DIR)/case/shift.log
	@net=$$(sed -n 's/^splice_def: net \(.*\) moved by .*/\1/p' $(ECO_ROUTE_DIR)/case/shift.log); \
	if [ -z "$$net" ]; then echo "eco-route-case: FAIL no segment was moved"; exit 1; fi; \
	if $(ECO_COMPARE) --routed $(ECO_ROUTE_DIR)/case/shifted.def > $(ECO_ROUTE_DIR)/case/compare.log 2>&1; then \
	    echo "eco-route-case: FAIL the comparison passes a DEF with a moved segment of $$net"; exit 1; \
	fi; \
	if ! grep -qF "NETS $$net differs from" $(ECO_ROUTE_DIR)/case/compare.log; then \
	    cat $(ECO_ROUTE_DIR)/case/compare.log; \
	    echo "eco-route-case: FAIL the comparison failed, but not on net $$net"; exit 1; \
	fi; \
	grep -F "NETS $$net differs from" $(ECO_ROUTE_DIR)/case/compare.log; \
	echo "eco-route-case: pass, the comparison fails on the moved segment of $$net"
