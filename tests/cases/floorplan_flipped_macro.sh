#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# floorplan_flipped_macro.sh : placed DEF with one SRAM turned away
# ---------------------------------------------------------------------------
#
# tests/cases/floorplan_flipped_macro.sh PLACED_DEF OUT_DEF
#
# Sorted bank 1 is turned from MY (FN) to R0 (N) in place, so its pins face
# west, away from the drain logic. The floorplan check must fail on it.
set -euo pipefail

placed=$1
out=$2

sed -E 's/^(\s*- u_sorted\.bank1\.ram fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' "$placed" > "$out"

if cmp -s "$placed" "$out"; then
    echo "floorplan_flipped_macro: u_sorted.bank1.ram not found as FN in $placed" >&2
    exit 1
fi
