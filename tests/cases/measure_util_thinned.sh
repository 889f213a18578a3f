#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_util_thinned.sh : floorplan DEF with a tenth of its cells gone
# ---------------------------------------------------------------------------
#
# tests/cases/measure_util_thinned.sh FLOORPLAN_DEF OUT
#
# Every tenth standard cell is dropped from COMPONENTS, so utilization at
# the start of placement falls well below the outline's. On the floorplan
# of run 12 (52.03%) the utilization check failed as follows:
#
#   FAIL utilization: 50.09 % of the L (39235.8 um2) at the start of
#        placement, target 52 +- 0.5
set -euo pipefail

source=$1
out=$2

# Each component of the floorplan DEF stands on one line.
awk '
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && !/;[ \t]*$/ { exit 2 }
    inside && $1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^TAPCELL/ && ++cells % 10 == 0 { dropped++; next }
    { print }
    END { if (!dropped) exit 1 }
' "$source" > "$out" || { echo "measure_util_thinned: no one-line standard cells in $source" >&2; exit 1; }
