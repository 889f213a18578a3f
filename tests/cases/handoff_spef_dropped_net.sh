#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_spef_dropped_net.sh : SPEF without one net's parasitics
# ---------------------------------------------------------------------------
#
# tests/cases/handoff_spef_dropped_net.sh SPEF OUT NET
#
# Writes a copy of the SPEF without the D_NET of NET. The SPEF check must
# then fail on NET alone.
set -euo pipefail

spef=$1
out=$2
net=$3

awk -v net="$net" '
    /^\*NAME_MAP/ { in_map = 1 }
    in_map && $2 == net { index_name = $1 }
    /^\*D_NET/ { in_map = 0; skipping = ($2 == index_name || $2 == net) }
    skipping { dropped = 1; if ($1 == "*END") skipping = 0; next }
    { print }
    END { if (!dropped) exit 1 }
' "$spef" > "$out" || { echo "handoff_spef_dropped_net: no D_NET for $net in $spef" >&2; exit 1; }
