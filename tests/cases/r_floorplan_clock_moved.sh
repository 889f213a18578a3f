#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# r_floorplan_clock_moved.sh : placed DEF with clk moved down the edge
# ---------------------------------------------------------------------------
#
# tests/cases/r_floorplan_clock_moved.sh PLACED_DEF OUT_DEF
#
# The clk port of the rectangle is moved 20 um south along the east edge,
# away from the input registers at the edge's middle. The derivative's
# floorplan check must fail on it with a pin_sides line.
set -euo pipefail

placed=$1
out=$2

awk -v shift_um=20 '
    /^UNITS DISTANCE MICRONS/ { dbu = $4 }
    /^PINS /                  { pins = 1 }
    /^END PINS/               { pins = 0 }
    pins && /^[ \t]*- clk \+ NET clk / { port = 1 }
    pins && port && match($0, /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/) {
        split(substr($0, RSTART, RLENGTH), words, " ")
        moved = sprintf("+ %s ( %d %d )", words[2], words[4], words[5] - shift_um * dbu)
        $0 = substr($0, 1, RSTART - 1) moved substr($0, RSTART + RLENGTH)
        port = 0
        done = 1
    }
    { print }
    END { exit !done }
' "$placed" > "$out" || {
    echo "r_floorplan_clock_moved: no placed clk pin in $placed" >&2
    exit 1
}

if cmp -s "$placed" "$out"; then
    echo "r_floorplan_clock_moved: clk not moved in $out" >&2
    exit 1
fi
