# ---------------------------------------------------------------------------
# Makefile : build, checks and hand-off of gadulka_cse
# ---------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := gadulka_cse
CONFIG   := signoff/$(TOP).toml

# One layout, signed off at both speed grades, the 1.25 GHz grade first
GRADE_CONFIGS := signoff/$(TOP)_g125.toml $(CONFIG)
SIGNOFF  ?= signoff
PYTHON   ?= python3

include constraints/grade.mk
include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
-include tb/tb.mk
-include tools/equiv.mk
-include scripts/measure/measure.mk
-include scripts/handoff/handoff.mk
-include scripts/integration.mk
-include scripts/power/power.mk
-include tests/cases/gating.mk
-include scripts/power/sram_duty.mk
-include gadulka_cse_r/gadulka_cse_r.mk

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp is rewritten only when the hashes of its inputs change, so a step
# reruns on new content and never on a new date.
STAMPS := build/stamps

define content_stamp
$(STAMPS)/$(1).sha: stamp-force
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: $(1) inputs changed"; fi
endef

.PHONY: stamp-force
stamp-force:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS := design.json $(RTL_FILES) constraints/$(TOP).func.sdc constraints/grade.mk $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES)
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

# The kit set-up must exist before its files can be hashed.
$(STAMPS)/synth.sha: | $(KIT_FILES)

build/synth/$(TOP).synth.v: $(STAMPS)/synth.sha | $(KIT_FILES)
	@mkdir -p build/synth
	CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) $(SYNTH) $(SYNTH_SCRIPT) > build/synth/$(TOP).synth.log 2>&1 || { tail -30 build/synth/$(TOP).synth.log; exit 1; }
	cat build/synth/$(TOP).synth.counts.txt

.PHONY: synth
synth: build/synth/$(TOP).synth.v

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

.PHONY: bench function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function
	$(SIGNOFF) run signoff/$(TOP)_g125.toml --only lock,design,bench --out build/signoff/bench_g125

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------

.PHONY: place early floorplan-check
place: build/synth/$(TOP).synth.v
	$(MAKE) flow-place

early: place
	for config in $(GRADE_CONFIGS); do \
	    $(SIGNOFF) run $$config --early $(FLOW_BUILD)/$(TOP).placed.def --out build/signoff/early/$$(basename $$config .toml) || exit 1; \
	done

floorplan-check: place
	$(MAKE) flow-check

# ---------------------------------------------------------------------------
# Layout to GDS and sign-off
# ---------------------------------------------------------------------------

# The hand-off views are built first, since sign-off holds the committed
# LEF and Liberty equal to them. The project's own checks run after the
# sign-off command, whatever its verdict, and the target fails if any of
# them failed.
OWN_CHECKS := reset-x floorplan-check equiv measure scan-shift handoff-check handoff-check-grades \
              spare-report floorplan-cases handoff-cases gating-phase-mutant-case

.PHONY: layout signoff signoff-l signoff-record spare-report floorplan-cases
layout: synth
	$(MAKE) flow-final

# Release 4.0 holds two products, the L and Gadulka-CSE-R, laid out from one
# synthesis, made once here. They then build side by side, each with its
# log in build/signoff, and every step runs, whatever the others found.
signoff: synth
	@mkdir -p build/signoff
	@echo "signoff: the L in build/signoff/l.log, Gadulka-CSE-R in build/signoff/r.log"
	@status=0; \
	$(MAKE) -o synth signoff-l > build/signoff/l.log 2>&1 & l=$$!; \
	$(MAKE) -o synth r-signoff > build/signoff/r.log 2>&1 & r=$$!; \
	wait $$l || { echo "signoff: the L failed"; status=1; }; \
	wait $$r || { echo "signoff: Gadulka-CSE-R failed"; status=1; }; \
	grep -h '^SIGNOFF \|^signoff: \|^r-own-checks: \|SCAN_SHIFT \|RESET_X \|^equiv: ' \
	    build/signoff/l.log build/signoff/r.log; \
	exit $$status

signoff-l: layout
	$(MAKE) handoff-views
	@status=0; \
	for config in $(GRADE_CONFIGS); do \
	    $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

spare-report:
	$(MAKE) flow-spare-report

floorplan-cases:
	$(MAKE) flow-check-case
	$(MAKE) flow-spare-case

# Shift through every chain of the routed netlist
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh --netlist $(FLOW_RESULTS)/6_final.v

# Writes the run's figures into runs/signoff.csv, to be committed.
signoff-record: layout
	$(MAKE) handoff-views
	for config in $(GRADE_CONFIGS); do $(SIGNOFF) run $$config --record || exit 1; done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) function
	$(MAKE) reset-x
	$(MAKE) gating-phase-mutant-case
	$(MAKE) sram-duty-case
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) integration-case
	$(MAKE) r-place
	$(MAKE) r-floorplan-check
	$(MAKE) r-early

# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make synth            synthesis at the slow corner"
	@echo "make bench            testbench on the RTL through the sign-off command"
	@echo "make place            floorplan and placement on the L outline"
	@echo "make floorplan-check  placed design against the floorplan and scan targets"
	@echo "make early            sign-off constraint check on the placed design"
	@echo "make reset-x          four-state check that no control output is unknown after reset"
	@echo "make layout           clock tree, routing, fill and GDS"
	@echo "make signoff          release 4.0: the L and Gadulka-CSE-R, both at both speed grades"
	@echo "make signoff-l        the L alone: layout, views, sign-off at both grades and own checks"
	@echo "make handoff          hand-off views of the routed block in build/handoff, and their checks"
	@echo "make integration-tables  pin, strap and scan chain tables of the integration notes"
	@echo "make power-breakdown  power and cell area by unit, kind, clock gate and stage"
	@echo "make r-place          Gadulka-CSE-R: floorplan and placement on the rectangle"
	@echo "make r-trial          Gadulka-CSE-R: placed slack after repair and the drop estimate"
	@echo "make r-signoff        Gadulka-CSE-R: layout, views and sign-off at both speed grades"
	@echo "make ci               what continuous integration runs"
