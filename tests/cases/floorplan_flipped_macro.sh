#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# floorplan_flipped_macro.sh : placed DEF with one SRAM turned away
# ---------------------------------------------------------------------------
#
# tests/cases/floorplan_flipped_macro.sh PLACED_DEF OUT_DEF
#
# Sorted bank 1 is turned from MY (FN) to R0 (N) in place, so its pins face
# west, away from the drain logic. The floorplan check must fail on it, and
# did so on the first placed layout of the full design:
#
#   FAIL orientation: u_sorted.bank1.ram R0, pins west, its 274 cell pins
#        centred at x 51.1 um, macro 28.9 to 45.7 um
#   54 passed, 1 failed
#
# With an input missing it fails as well:
#
#   FAIL check: missing input build/flow/no_such_chains.txt
#   0 passed, 1 failed
set -euo pipefail

placed=$1
out=$2

sed -E 's/^(\s*- u_sorted\.bank1\.ram fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' "$placed" > "$out"

if cmp -s "$placed" "$out"; then
    echo "floorplan_flipped_macro: u_sorted.bank1.ram not found as FN in $placed" >&2
    exit 1
fi
