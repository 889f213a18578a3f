#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_grt_garbled.sh : endpoint slack table with one line cut short
# ---------------------------------------------------------------------------
#
# tests/cases/measure_grt_garbled.sh SLACKS OUT
#
# The tenth endpoint loses its slack, as a table cut off mid-write would.
# The global-route check must fail on it, not judge the other endpoints.
# On run 12 it failed as follows:
#
#   slack_compare: FAIL build/measure/cases/signoff_garbled.slacks:11:
#        unparsed line: u_quant1.record3[39]$_DFF_P_/D
set -euo pipefail

source=$1
out=$2

awk 'NR == 11 { $0 = $1; cut = 1 } { print } END { if (!cut) exit 1 }' "$source" > "$out" \
    || { echo "measure_grt_garbled: fewer than 11 lines in $source" >&2; exit 1; }
