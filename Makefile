# ---------------------------------------------------------------------------
# Makefile : build, checks and hand-off of gadulka_cse
# ---------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := gadulka_cse
CONFIG   := signoff/$(TOP).toml
SIGNOFF  ?= signoff
PYTHON   ?= python3

include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
-include tb/tb.mk
-include tools/equiv.mk
-include scripts/measure/measure.mk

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

SYNTH_INPUTS := design.json $(RTL_FILES) constraints/$(TOP).func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES)
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

# The kit set-up must exist before its files can be hashed.
$(STAMPS)/synth.sha: | $(KIT_FILES)

build/synth/$(TOP).synth.v: $(STAMPS)/synth.sha | $(KIT_FILES)
	@mkdir -p build/synth
	$(SYNTH) $(SYNTH_SCRIPT) > build/synth/$(TOP).synth.log 2>&1 || { tail -30 build/synth/$(TOP).synth.log; exit 1; }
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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------

.PHONY: place early floorplan-check
place: build/synth/$(TOP).synth.v
	$(MAKE) flow-place

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/$(TOP).placed.def --out build/signoff/early

floorplan-check: place
	$(MAKE) flow-check

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) function
	$(MAKE) reset-x
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) equiv-placed
	$(MAKE) early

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
	@echo "make ci               what continuous integration runs"
