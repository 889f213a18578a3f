#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# r_handoff_lef_notch.sh : LEF with a corner obstructed on every layer
# ---------------------------------------------------------------------------
#
# tests/cases/r_handoff_lef_notch.sh LEF OUT_LEF
#
# A 20 um square in the northeast corner is obstructed on M1 to M9, as the
# L's notch is, although the DEF's outline holds it. The derivative's LEF
# check must report that the square lies outside the LEF's outline.
set -euo pipefail

lef=$1
out=$2

awk '
    /^ *SIZE / { width = $2; height = $4 }
    /^ *OBS/ && !done {
        print
        for (level = 1; level <= 9; level++) {
            printf "      LAYER M%d ;\n        RECT %.3f %.3f %.3f %.3f ;\n", level, width - 20, height - 20, width, height
        }
        done = 1
        next
    }
    { print }
    END { if (!done) exit 1 }
' "$lef" > "$out" || { echo "r_handoff_lef_notch: no OBS in $lef" >&2; exit 1; }
