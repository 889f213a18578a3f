#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_hold_shifted.sh : sign-off hold slacks with the worst lowered
# ---------------------------------------------------------------------------
#
# tests/cases/measure_hold_shifted.sh SLACKS OUT COUNT PS
#
# The COUNT endpoints of least hold slack lose PS more at sign-off, as if
# routed wire had sped up the shortest paths. With the worst 100 lowered by
# 15 ps, more than either hold margin, the hold check must fail. The same
# script lowers the shift mode's table for its own case. On layout C2 they
# failed as follows:
#
#   FAIL hold margin grt (func): 101 of 4031 endpoints (2.51%) below 20 ps
#        lose more than 7 ps to sign-off, target under 2%
#   FAIL hold margin grt (shift): 101 of 4031 endpoints (2.51%) below 20 ps
#        lose more than 7 ps to sign-off, target under 2%
set -euo pipefail

source=$1
out=$2
count=$3
shift_ps=$4

# The table is sorted worst first below its header line.
awk -v count="$count" -v shift_ps="$shift_ps" '
    NR == 1 { print; next }
    NR <= count + 1 { printf "%-60s %10.2f\n", $1, $2 - shift_ps; lowered++; next }
    { print }
    END { if (lowered < count) exit 1 }
' "$source" > "$out" || { echo "measure_hold_shifted: fewer than $count endpoints in $source" >&2; exit 1; }
