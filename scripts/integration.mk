# ---------------------------------------------------------------------------
# integration.mk : layout tables of the integration notes
# ---------------------------------------------------------------------------

INTEGRATION_PYTHON ?= $(or $(PYTHON),python3)
INTEGRATION_LAYOUT ?= $(or $(FLOW_BUILD),build/flow)
INTEGRATION_DEF    ?= $(INTEGRATION_LAYOUT)/gadulka_cse.final.def
INTEGRATION_CHAINS ?= $(INTEGRATION_LAYOUT)/gadulka_cse.scan_chains.txt
INTEGRATION_TABLES ?= doc/integration_tables.rst
INTEGRATION_BUILD  ?= build/integration

.PHONY: integration-tables integration-case

# Reads the layout as it stands and never runs the flow, so the tables
# must be made again after the final layout.
integration-tables:
	$(INTEGRATION_PYTHON) scripts/integration_tables.py --def $(INTEGRATION_DEF) \
	    --chains $(INTEGRATION_CHAINS) --out $(INTEGRATION_TABLES)

integration-case:
	PYTHON=$(INTEGRATION_PYTHON) tests/cases/integration_bad_input.sh $(INTEGRATION_BUILD)/cases
