#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_cut_chain.sh : shift run on a netlist with one chain cut
# ---------------------------------------------------------------------------

# tests/cases/scan_cut_chain.sh NETLIST CHAINS OUT
# The copy ties the scan input of the middle flop of chain 7 low. The case
# passes only when the shift run fails on chain 7 and on no other chain.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=$1
chains=$2
out=$3
chain=7
mkdir -p "$out"

python3 - "$netlist" "$chains" "$out/cut.v" "$chain" <<'PYTHON'
import re
import sys

netlist, chains, copy, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

flops = []
inside = False
for line in open(chains):
    if line.startswith("chain "):
        inside = line.split()[1] == str(chain)
    elif inside and line.strip():
        flops.append(line.strip())
if not flops:
    sys.exit(f"chain {chain} not found in {chains}")
victim = flops[len(flops) // 2]

text = open(netlist).read()
start = text.find("\\" + victim + " ")
if start < 0:
    start = text.find(" " + victim + " ")
if start < 0:
    sys.exit(f"{victim} not found in {netlist}")
end = text.index(";", start)
instance = text[start:end]
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
if count != 1:
    sys.exit(f"{victim}: {count} SI connections")
open(copy, "w").write(text[:start] + cut + text[end:])
print(f"cut: chain {chain} at flop {len(flops) // 2} of {len(flops)}, {victim}, SI tied low")
PYTHON

status=0
scripts/scan_shift.sh --netlist "$out/cut.v" --chains "$chains" --out "$out" > "$out/case.log" 2>&1 || status=$?
grep -E "^(FAIL|SCAN_SHIFT|scan_shift)" "$out/case.log" || true

failed=$(grep -cE '^FAIL chain' "$out/case.log" || true)
if [ "$status" -ne 0 ] && [ "$failed" -eq 1 ] && grep -qE "^FAIL chain $chain:" "$out/case.log"; then
    echo "scan_cut_chain: the shift run failed on chain $chain alone, as it must"
    exit 0
fi
echo "scan_cut_chain: the shift run did not fail on chain $chain alone (exit $status, $failed chains failed)"
exit 1
