#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# integration_bad_input.sh : integration tables refuse bad or missing inputs
# ---------------------------------------------------------------------------

# tests/cases/integration_bad_input.sh OUT_DIR
# Passes only when the script accepts the small layout below and fails, with
# its own message, on a garbled pin, a garbled chain line and a missing DEF.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: integration_bad_input.sh OUT_DIR}
python=${PYTHON:-python3}
tables=$root/scripts/integration_tables.py
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

cat > "$out/good.def" <<'EOF'
VERSION 5.8 ;
DESIGN small_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 12000 20000 ) ( 12000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
COMPONENTS 2 ;
    - u_first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_last SDFHx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 5000 10000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 11900 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 5000 100 ) N ;
END PINS
END DESIGN
EOF

cat > "$out/good_chains.txt" <<'EOF'
# chain clock length scan_in scan_out, then the flops from scan_in to scan_out
chain 0 clk 2 scan_in[0] scan_out[0]
  u_first[0]$_DFF_P_
  u_last
EOF

sed 's/+ FIXED ( 5000 100 ) N ;/+ FIXD ( 5000 100 ) N ;/' "$out/good.def" > "$out/garbled_pin.def"
sed 's/^chain 0 clk 2 /chain 0 clk two /' "$out/good_chains.txt" > "$out/garbled_chains.txt"

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

status=0

# NAME DEF CHAINS EXPECTED: the run must fail with EXPECTED in its message.
expect_failure() {
    local name=$1 def=$2 chains=$3 expected=$4
    "$python" "$tables" --def "$def" --chains "$chains" --out "$out/$name.rst" > "$out/$name.log" 2>&1
    local code=$?
    if [ $code -ne 1 ]; then
        echo "case $name: exit $code, expected 1"
        status=1
    elif ! grep -q "^integration_tables: FAIL .*$expected" "$out/$name.log"; then
        echo "case $name: failed, not as expected"
        cat "$out/$name.log"
        status=1
    else
        echo "case $name: $(cat "$out/$name.log")"
    fi
}

if "$python" "$tables" --def "$out/good.def" --chains "$out/good_chains.txt" \
        --out "$out/good.rst" > "$out/good.log" 2>&1 \
    && grep -q '^   notch west  *M4  *y  *1 ' "$out/good.rst"; then
    echo "control good: tables written, clk on the notch west edge"
else
    echo "control good: the script refused a good layout"
    cat "$out/good.log"
    status=1
fi

expect_failure garbled_pin "$out/garbled_pin.def" "$out/good_chains.txt" "garbled_pin.def:22: unparsed pin statement"
expect_failure garbled_chains "$out/good.def" "$out/garbled_chains.txt" "garbled_chains.txt:2: unparsed line"
expect_failure missing_def "$out/no_such.def" "$out/good_chains.txt" "no_such.def not found"

if [ $status -eq 0 ]; then
    echo "integration_bad_input: PASS, every bad input failed"
else
    echo "integration_bad_input: FAIL"
fi
exit $status
