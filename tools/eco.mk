# ---------------------------------------------------------------------------
# eco.mk : synthesis of ECO cones onto spare cells
# ---------------------------------------------------------------------------

# Kept apart from tools.mk, which the base's synthesis stamp hashes, so that
# the released layout is not rebuilt for a new ECO step.
ECO_TOOLS_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_MAP_SCRIPT := $(ECO_TOOLS_DIR)/eco_map.tcl
