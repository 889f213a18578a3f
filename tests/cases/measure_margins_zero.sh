#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_margins_zero.sh : margin table with one stage's margin zero
# ---------------------------------------------------------------------------
#
# tests/cases/measure_margins_zero.sh MARGINS OUT STAGE
#
# The margin check must fail on the copy, on the zeroed stage. On run 12
# the global-route stage, which passes at its 15 ps, failed at zero:
#
#   FAIL margin grt: 1727 of 25169 endpoints (6.86%) lose more than 0 ps
#        to sign-off, target under 2%
set -euo pipefail

source=$1
out=$2
stage=$3

awk -v stage="$stage" '
    $1 == stage && $2 ~ /^[0-9.]+$/ { sub(/[0-9.]+/, "0", $2); zeroed = 1 }
    { print }
    END { if (!zeroed) exit 1 }
' "$source" > "$out" || { echo "measure_margins_zero: no margin of $stage in $source" >&2; exit 1; }
