#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_lib_scaled.sh : Liberty abstract with one pin's arcs scaled
# ---------------------------------------------------------------------------
#
# tests/cases/handoff_lib_scaled.sh LIB OUT PIN FACTOR
#
# Writes a copy of the timing abstract with every table value in the group
# of PIN multiplied by FACTOR. An input's group holds its setup and hold
# constraints, so a FACTOR below one makes PIN optimistic, and the Liberty
# check must then fail on it. A FACTOR well above one makes it pessimistic
# beyond the accuracy target, on which the target's check must fail.
set -euo pipefail

lib=$1
out=$2
pin=$3
factor=$4

awk -v pin="$pin" -v factor="$factor" '
    index($0, "pin(\"" pin "\")") { inside = 1; depth = 0 }
    inside {
        line = $0
        if (line ~ /values\(|^ *"/) {
            while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
                printf "%s%.3f", substr(line, 1, RSTART - 1), substr(line, RSTART, RLENGTH) * factor
                line = substr(line, RSTART + RLENGTH)
                scaled++
            }
            print line
        } else {
            print
        }
        depth += gsub(/\{/, "{") - gsub(/\}/, "}")
        if (depth <= 0 && $0 ~ /\}/) inside = 0
        next
    }
    { print }
    END { if (!scaled) exit 1 }
' "$lib" > "$out" || { echo "handoff_lib_scaled: no tables of pin $pin in $lib" >&2; exit 1; }
