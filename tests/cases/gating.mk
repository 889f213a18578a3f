# ---------------------------------------------------------------------------
# gating.mk : SRAM clock gating cases
# ---------------------------------------------------------------------------

# SIM_FOUR_STATE comes from tools/tools.mk and the cell and macro models from
# tb/tb.mk, as in the reset check.
GATING_CASE_DIR ?= build/gating_case
GATING_MODELS   ?= $(RESET_X_CELLS) $(RESET_X_MODELS)

.PHONY: gating-phase-mutant-case
gating-phase-mutant-case:
	@test -n "$(SIM_FOUR_STATE)" || { echo "gating-phase-mutant-case: SIM_FOUR_STATE is not set"; exit 1; }
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" GATING_MODELS="$(GATING_MODELS)" GATING_CASE_DIR=$(GATING_CASE_DIR) \
	    tests/cases/gating_phase_mutant.sh
