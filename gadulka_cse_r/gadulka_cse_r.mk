# ---------------------------------------------------------------------------
# gadulka_cse_r.mk : Gadulka-CSE-R targets of the top make file
# ---------------------------------------------------------------------------

# The derivative's layout runs in a make of its own (gadulka_cse_r/flow.mk)
# at a pinned thread count, since runs repeat exactly only at one count.
R_THREADS ?= 8
R_MAKE     = $(MAKE) --no-print-directory -f gadulka_cse_r/flow.mk THREADS=$(R_THREADS)
R_CONFIGS := signoff/gadulka_cse_r_g125.toml signoff/gadulka_cse_r.toml
R_BUILD   := build/gadulka_cse_r

.PHONY: r-place r-floorplan-check r-early r-trial r-layout r-views r-signoff r-signoff-record r-own-checks

# The L's synthesis comes first
r-place: synth
	$(R_MAKE) r-place

r-floorplan-check: r-place
	$(R_MAKE) r-floorplan-check

r-early: r-place
	for config in $(R_CONFIGS); do \
	    $(SIGNOFF) run $$config --early $(R_BUILD)/flow/gadulka_cse.placed.def \
	        --out build/signoff/early/$$(basename $$config .toml) || exit 1; \
	done

# Placed slack after the RVT and LVT repair, and the drop estimate
r-trial: r-place
	$(R_MAKE) r-place-repair
	$(R_MAKE) r-ir-estimate

r-layout: r-place
	$(R_MAKE) r-layout

r-views: r-layout
	$(R_MAKE) r-views

# Both configurations, then the project's own checks, whatever each found
r-signoff: r-views
	@status=0; \
	for config in $(R_CONFIGS); do \
	    $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) r-own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

R_RESULTS    := $(R_BUILD)/flow/results/asap7/gadulka_cse/base
R_OWN_CHECKS := r-reset-x r-floorplan-check r-equiv r-scan-shift r-measure r-handoff-check r-spare-report \
                r-floorplan-cases r-handoff-cases

.PHONY: r-reset-x r-equiv r-scan-shift r-measure r-handoff-check r-spare-report r-floorplan-cases r-handoff-cases

r-own-checks:
	@status=0; \
	for check in $(R_OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "r-own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The RTL, which the derivative shares with the L
r-reset-x:
	$(MAKE) reset-x RESET_X_DIR=$(R_BUILD)/verif/reset_x

# The placed and the final netlist against the RTL. The L's placement is
# not a prerequisite here.
r-equiv: synth
	@mkdir -p $(R_BUILD)/equiv/placed $(R_BUILD)/equiv/final
	$(MAKE) -o place equiv-placed EQUIV_DESIGN=designs/gadulka_cse_r.json EQUIV_SYNTH=build/synth/$(TOP).synth.v \
	    EQUIV_BUILD=$(R_BUILD)/equiv/placed EQUIV_PLACED=$(R_RESULTS)/3_place.odb
	$(MAKE) -o place equiv-placed EQUIV_DESIGN=designs/gadulka_cse_r.json EQUIV_SYNTH=build/synth/$(TOP).synth.v \
	    EQUIV_BUILD=$(R_BUILD)/equiv/final EQUIV_PLACED=$(R_RESULTS)/6_final.odb

r-scan-shift:
	scripts/scan_shift.sh --netlist $(R_RESULTS)/6_final.v --chains $(R_BUILD)/flow/gadulka_cse.scan_chains.txt \
	    --out $(R_BUILD)/verif/scan

r-measure r-handoff-check r-floorplan-cases r-handoff-cases:
	$(R_MAKE) $@

r-spare-report:
	$(R_MAKE) flow-spare-report


# Writes the derivative's figures into runs/signoff.csv, to be committed.
r-signoff-record: r-views
	for config in $(R_CONFIGS); do $(SIGNOFF) run $$config --record || exit 1; done

# ---------------------------------------------------------------------------
# Integration tables
# ---------------------------------------------------------------------------

# Pin, strap and scan chain tables of the derivative's integration notes,
# from its final layout
.PHONY: r-integration-tables
r-integration-tables:
	$(MAKE) integration-tables INTEGRATION_LAYOUT=$(R_BUILD)/flow INTEGRATION_TABLES=doc/integration_tables_r.rst
	sed -i '3s/integration_tables\.rst : layout figures/integration_tables_r.rst : layout figures of Gadulka-CSE-R/' \
	    doc/integration_tables_r.rst
