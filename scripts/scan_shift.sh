#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh : shift simulation through every scan chain
# ---------------------------------------------------------------------------

# scripts/scan_shift.sh [--netlist FILE] [--chains FILE] [--out DIR]
# Without --netlist, the netlist is written from the placed layout's DEF.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
chains=build/flow/gadulka_cse.scan_chains.txt
out=build/verif/scan

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --chains)  chains=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        *) echo "scan_shift: unknown argument $1"; exit 2 ;;
    esac
done

steps=(make --no-print-directory -f Makefile -f scripts/scan_shift.mk SCAN_OUT="$out")
mkdir -p "$out"
rm -f "$out/files.f" "$out/run.log"

# ---------------------------------------------------------------------------
# Netlist, cell models and chain table
# ---------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    netlist=$out/gadulka_cse.placed.v
    "${steps[@]}" scan-netlist SCAN_NETLIST="$netlist" > "$out/netlist.log" 2>&1 || {
        tail -20 "$out/netlist.log"
        echo "SCAN_SHIFT FAIL: no netlist of the placed layout"
        exit 1
    }
fi

python3 scripts/scan_shift.py --models "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
    --netlist "$netlist" --chains "$chains" --out "$out" \
    --sources tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tests/scan/scan_shift_tb.sv \
    > "$out/table.log" 2>&1 || {
    cat "$out/table.log"
    echo "SCAN_SHIFT FAIL: chain table not made"
    exit 1
}

# ---------------------------------------------------------------------------
# Simulation and verdict
# ---------------------------------------------------------------------------

status=0
"${steps[@]}" scan-sim > "$out/run.log" 2>&1 || status=$?

grep -E "^(chain|FAIL|SCAN_SHIFT)" "$out/run.log" || true

verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)$' "$out/run.log" | tail -1 || true)
passed=$(grep -cE '^chain [0-9]+: .* passed$' "$out/run.log" || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "SCAN_SHIFT PASS" ] || [ "$passed" -ne 16 ]; then
    echo "scan_shift: failed (exit $status, ${verdict:-no verdict}, $passed of 16 chains passed); log in $out/run.log"
    exit 1
fi
echo "scan_shift: all 16 chains passed; log in $out/run.log"
