#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_rc_scaled.sh : measured layer RC with one capacitance scaled
# ---------------------------------------------------------------------------
#
# tests/cases/measure_rc_scaled.sh LAYER_TABLE OUT LAYER FACTOR
#
# Writes set_layer_rc lines with the extracted values of a measured layer
# table, the capacitance of LAYER times FACTOR. At 1.0 the layer RC check
# must pass on the layout that was measured; at 1.2 it must fail on LAYER
# alone. On the routed layout of run 12 the check passed on the measured
# values and failed on M7 at 1.2:
#
#   M7   38539.8   12.540   12.540   +0.0   0.1950   0.1625   +20.0  FAIL
#
# With the layer RC file missing it fails before extraction:
#
#   layer_rc: FAIL missing input build/measure/cases/no_such_layer_rc.tcl
set -euo pipefail

table=$1
out=$2
layer=$3
factor=$4

awk -v layer="$layer" -v factor="$factor" '
    $1 == "layer" {
        for (field = 3; field < NF; field += 2) {
            value[$field] = $(field + 1)
        }
        if (!("r_extracted" in value) || !("c_extracted" in value)) {
            exit 2
        }
        capacitance = value["c_extracted"] * ($2 == layer ? factor : 1.0)
        scaled += ($2 == layer)
        printf "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n", $2, value["r_extracted"], capacitance
    }
    END { if (!scaled) exit 1 }
' "$table" > "$out" || { echo "measure_rc_scaled: no extracted values of $layer in $table" >&2; exit 1; }
