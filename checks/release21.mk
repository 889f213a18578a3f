# ---------------------------------------------------------------------------
# release21.mk : frozen inputs and layout of release 2.1
# ---------------------------------------------------------------------------

RELEASE21_MK       := $(abspath $(lastword $(MAKEFILE_LIST)))
RELEASE21_PYTHON   ?= $(or $(PYTHON),python3)
RELEASE21_INPUTS   ?= checks/release21_inputs.sha256
RELEASE21_HASHES   ?= checks/release21_layout.sha256
RELEASE21_BASE_SUM ?= eco/eco1/base.sha256
RELEASE21_LAYOUT   ?= build/eco1/layout
RELEASE21_BASE_DEF ?= build/flow/gadulka_cse.final.def
RELEASE21_CASE     ?= build/release21_case

.PHONY: release21-inputs release21-layout release21-base-def release21-eco-def release21-eco-gds
.PHONY: release21-cases release21-inputs-case release21-layout-case

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Comment lines are dropped first, because older sha256sum versions report
# them as badly formatted.
release21-inputs:
	@test -s $(RELEASE21_INPUTS) || { echo "release21-inputs: FAIL, $(RELEASE21_INPUTS) missing"; exit 1; }
	@grep -v '^#' $(RELEASE21_INPUTS) | sha256sum --quiet --strict -c - \
	    || { echo "release21-inputs: FAIL, release 2.1 input changed (listed above)"; exit 1; }
	@echo "release21-inputs: pass, $$(grep -vc '^#' $(RELEASE21_INPUTS)) files as in release 2.1"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# NAME SUMS FILE COMMAND: the first word printed by COMMAND must be the
# hash that SUMS holds for FILE's name. Names in SUMS are not opened, so
# a layout from another folder can be checked.
release21_match = @expected=$$(awk '!/^\#/ && $$2 ~ /$(notdir $(3))$$/ { print $$1 }' $(2)); \
	actual=$$($(4) $(3)) || { echo "$(1): FAIL, no hash of $(3)"; exit 1; }; \
	actual=$${actual%% *}; \
	if [ -z "$$expected" ]; then echo "$(1): FAIL, no hash for $(notdir $(3)) in $(2)"; exit 1; fi; \
	if [ "$$actual" != "$$expected" ]; then \
	    echo "$(1): FAIL, release 2.1 layout changed, $(3) is $$actual, $(2) holds $$expected"; exit 1; fi; \
	echo "$(1): pass, $(3) $$actual"

release21-base-def:
	$(call release21_match,$@,$(RELEASE21_BASE_SUM),$(RELEASE21_BASE_DEF),sha256sum)

release21-eco-def:
	$(call release21_match,$@,$(RELEASE21_HASHES),$(RELEASE21_LAYOUT)/gadulka_cse.final.def,sha256sum)

release21-eco-gds:
	$(call release21_match,$@,$(RELEASE21_HASHES),$(RELEASE21_LAYOUT)/gadulka_cse.final.gds,$(RELEASE21_PYTHON) scripts/gds_content_hash.py)

release21-layout: release21-base-def release21-eco-def release21-eco-gds

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

release21-inputs-case:
	MAKE="$(MAKE)" PYTHON=$(RELEASE21_PYTHON) RELEASE21_MK=$(RELEASE21_MK) \
	    tests/cases/release21_cases.sh inputs $(RELEASE21_CASE)

release21-layout-case:
	MAKE="$(MAKE)" PYTHON=$(RELEASE21_PYTHON) RELEASE21_MK=$(RELEASE21_MK) \
	    tests/cases/release21_cases.sh layout $(RELEASE21_CASE) $(RELEASE21_LAYOUT)

release21-cases: release21-inputs-case release21-layout-case
