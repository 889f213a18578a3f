#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_estimate_unknown_net.sh : worst-path net list with a net too many
# ---------------------------------------------------------------------------
#
# tests/cases/measure_estimate_unknown_net.sh NETS OUT NET
#
# NET joins the list of nets on the worst paths, with the count in the
# header raised to match. Neither parasitics file holds it, so the
# estimate table must fail on it rather than sum the other nets.
set -euo pipefail

source=$1
out=$2
net=$3

awk -v net="$net" 'NR == 1 { n = split($0, words, " "); words[n] = words[n] + 1; line = words[1];
                              for (i = 2; i <= n; i++) line = line " " words[i]; print line; next }
                   { print } END { print net }' "$source" > "$out"
