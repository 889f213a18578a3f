#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_slacks_period.sh : endpoint slack table of another clock period
# ---------------------------------------------------------------------------
#
# tests/cases/measure_slacks_period.sh SLACKS OUT PERIOD_PS
#
# The header names another core period, as a timing session that was not
# given the layout's period would write it. A comparison with a table of
# the layout's period must fail.
set -euo pipefail

source=$1
out=$2
period=$3

awk -v period="$period" '
    NR == 1 { found = sub(/clk period [^ ]+ ps$/, "clk period " period " ps") }
    { print }
    END { if (!found) exit 1 }
' "$source" > "$out" || { echo "measure_slacks_period: no period in the header of $source" >&2; exit 1; }
