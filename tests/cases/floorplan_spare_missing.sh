#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# floorplan_spare_missing.sh : placed DEF with one spare group renamed away
# ---------------------------------------------------------------------------
#
# tests/cases/floorplan_spare_missing.sh PLACED_DEF OUT_DEF
#
# The northernmost spare group, which lies in the northwest leg, loses its
# spare_ prefix on every cell and net, so the layout holds one group less
# than planned. The floorplan check must fail on it.
set -euo pipefail

placed=$1
out=$2

last=$(grep -oE '^\s*- spare_[0-9]+_' "$placed" | grep -oE '[0-9]+' | sort -n | tail -1)
if [ -z "$last" ]; then
    echo "floorplan_spare_missing: no spare cell in $placed" >&2
    exit 1
fi
sed -E "s/([ (])spare_${last}_/\1moved_${last}_/g" "$placed" > "$out"

if cmp -s "$placed" "$out"; then
    echo "floorplan_spare_missing: spare group $last not renamed in $out" >&2
    exit 1
fi
