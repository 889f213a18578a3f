#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_netlist_unknown_cell.sh : netlist with one cell of no library
# ---------------------------------------------------------------------------
#
# tests/cases/handoff_netlist_unknown_cell.sh NETLIST OUT INSTANCE CELL
#
# Writes a copy of the netlist in which INSTANCE is of CELL, which neither
# the LEF nor the Liberty views hold. The link check must then fail.
set -euo pipefail

netlist=$1
out=$2
instance=$3
cell=$4

awk -v instance="$instance" -v cell="$cell" '
    !done && $2 == instance { $1 = " " cell; done = 1 }
    { print }
    END { if (!done) exit 1 }
' "$netlist" > "$out" || { echo "handoff_netlist_unknown_cell: no instance $instance in $netlist" >&2; exit 1; }
