#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_lef_moved_pin.sh : LEF abstract with one pin moved
# ---------------------------------------------------------------------------
#
# tests/cases/handoff_lef_moved_pin.sh LEF OUT PIN MICRONS
#
# Writes a copy of the abstract with every rectangle of PIN moved east by
# MICRONS. The LEF check must then fail on that pin alone.
set -euo pipefail

lef=$1
out=$2
pin=$3
shift_x=$4

awk -v pin="$pin" -v shift_x="$shift_x" '
    $1 == "PIN" { inside = ($2 == pin) }
    $1 == "END" && $2 == pin { inside = 0 }
    inside && $1 == "RECT" {
        printf "        RECT %.3f %s %.3f %s ;\n", $2 + shift_x, $3, $4 + shift_x, $5
        moved++
        next
    }
    { print }
    END { if (!moved) exit 1 }
' "$lef" > "$out" || { echo "handoff_lef_moved_pin: no pin $pin in $lef" >&2; exit 1; }
