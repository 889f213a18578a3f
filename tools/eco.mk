# ---------------------------------------------------------------------------
# eco.mk : synthesis of ECO cones onto spare cells
# ---------------------------------------------------------------------------

# Kept apart from tools.mk, which the base's synthesis stamp hashes, so that
# the released layout is not rebuilt for a new ECO step.
ECO_TOOLS_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_MAP_SCRIPT := $(ECO_TOOLS_DIR)/eco_map.tcl

# $(call eco_equiv_differs,FOLDER,LOG) passes only if the checker's placed
# job in FOLDER ended with a difference, and prints the points it suspects.
define eco_equiv_differs
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/placed/eqcheck.out \
	    || { tail -5 $(2); echo "eco-equiv-case: FAIL no difference found"; exit 1; }
	@grep -h 'diagnosis: suspect\|Verdict' $(1)/placed/eqcheck.out | head -5
endef
