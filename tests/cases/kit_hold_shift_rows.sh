#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# kit_hold_shift_rows.sh : calibration table with shift-mode hold rows
# ---------------------------------------------------------------------------
#
# tests/cases/kit_hold_shift_rows.sh CALIBRATION OUT STAGE P98_PS COPIES
#
# Replaces the shift rows of STAGE by COPIES rows, each with 3% of its
# endpoints beyond the margin in force and the given 98th percentile of loss. With one copy the
# kit's hold rule must raise the stage's margin to that percentile with its
# guard, whatever the functional row says. With two it must refuse the table.
set -euo pipefail

source=$1
out=$2
stage=$3
p98=$4
copies=$5

margin=$(awk -v stage="$stage" '$1 == "hold" && $2 == stage { for (i = 3; i < NF; i += 2) if ($i == "margin_ps") print $(i + 1); exit }' "$source")
if [[ -z $margin ]]; then
    echo "kit_hold_shift_rows: no hold row of $stage in $source" >&2
    exit 1
fi

awk -v stage="$stage" '!($1 == "hold" && $2 == stage && / mode shift /)' "$source" > "$out"
for ((copy = 0; copy < copies; copy++)); do
    echo "hold $stage mode shift margin_ps $margin window_ps 20 endpoints 1000 beyond 30 share_pct 3.00 limit_pct 2" \
         "loss_p50_ps 0.5 loss_p98_ps $p98 loss_max_ps 20.0" >> "$out"
done
