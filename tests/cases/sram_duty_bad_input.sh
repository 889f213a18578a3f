#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sram_duty_bad_input.sh : SRAM duty breakdown refuses damaged input
# ---------------------------------------------------------------------------

# tests/cases/sram_duty_bad_input.sh LOG LIBERTY_DIR SHIFT_SDC OUT_DIR
# LOG is an intact probe log of the workload run at 1.0 ns. Passes only when
# the breakdown accepts it and fails, with its own message, on each damaged
# copy below.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: sram_duty_bad_input.sh LOG LIBERTY_DIR SHIFT_SDC OUT_DIR"
log=${1:?$usage}
liberty=${2:?$usage}
sdc=${3:?$usage}
out=${4:?$usage}
python=${PYTHON:-python3}
breakdown=$root/scripts/power/sram_duty.py

for file in "$log" "$liberty/fakeram_256x128.lib" "$liberty/fakeram7_64x256.lib" "$sdc"; do
    [ -s "$file" ] || { echo "sram_duty_bad_input: missing input $file"; exit 1; }
done
rm -rf "${out:?}"
mkdir -p "$out/liberty"

# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

# NAME AWK: a copy of the log rewritten by AWK
damage() {
    awk "$2" "$log" > "$out/$1.log"
}

damage missing_macro '/^sram_duty macros / { sub(/ u_sorted.bank2/, "") } { print }'
damage unparsed_line '/^sram_duty 100 / { NF = NF - 1 } { print }'
damage skipped_cycle '!/^sram_duty 200 /'
damage failed_run '{ sub(/^BENCH PASS$/, "BENCH FAIL"); print }'
damage no_verdict '!/^BENCH PASS$/'
damage cut_short '!/^sram_duty end /'
damage wrapper_error '{ print } /^sram_duty 300 / { print "ERROR: rtl/cse_sram_256x128.v:43: ce high while the gate is closed" }'
: > "$out/empty_log.log"

# The 256x128 clock pin with its rise energy raised by 10%
awk '/pin\(clk\)/ { clock = 1 } clock && /values/ && !done { sub(/1\.345, 1\.345/, "1.480, 1.480"); done = 1 } { print }' \
    "$liberty/fakeram_256x128.lib" > "$out/liberty/fakeram_256x128.lib"
ln -sf "$liberty/fakeram7_64x256.lib" "$out/liberty/fakeram7_64x256.lib"

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

status=0

# NAME PERIOD LOG LIBERTY_DIR
run() {
    "$python" "$breakdown" --run "$2=$3" --liberty-dir "$4" --shift-sdc "$sdc" \
        --target L:1.0:72.07:64.86 --out "$out/$1" > "$out/$1.out" 2>&1
}

# NAME EXPECTED PERIOD LOG LIBERTY_DIR: the run must fail with EXPECTED.
expect_failure() {
    local name=$1 expected=$2
    run "$name" "$3" "$4" "$5"
    local code=$?
    if [ $code -ne 1 ]; then
        echo "case $name: exit $code, expected 1"
        status=1
    elif ! grep -q "^sram_duty: FAIL .*$expected" "$out/$name.out"; then
        echo "case $name: failed, not as expected"
        cat "$out/$name.out"
        status=1
    else
        echo "case $name: $(cut -c1-160 "$out/$name.out")"
    fi
}

if run intact 1.0 "$log" "$liberty" && grep -q '^sram_duty: PASS' "$out/intact.out"; then
    echo "control intact: $(tail -1 "$out/intact.out")"
else
    echo "control intact: the breakdown refused the intact log"
    cat "$out/intact.out"
    status=1
fi

expect_failure missing_log "missing input .*no_such.log" 1.0 "$out/no_such.log" "$liberty"
expect_failure empty_log "empty_log.log: empty log" 1.0 "$out/empty_log.log" "$liberty"
expect_failure missing_macro "macro u_sorted.bank2 not in the probe" 1.0 "$out/missing_macro.log" "$liberty"
expect_failure unparsed_line "unparsed_line.log:[0-9]*: unparsed line: sram_duty 100 " 1.0 "$out/unparsed_line.log" "$liberty"
expect_failure skipped_cycle "cycle 201 where 200 was expected" 1.0 "$out/skipped_cycle.log" "$liberty"
expect_failure failed_run "the run reported an error: BENCH FAIL" 1.0 "$out/failed_run.log" "$liberty"
expect_failure no_verdict "did not end in BENCH PASS" 1.0 "$out/no_verdict.log" "$liberty"
expect_failure wrapper_error "wrapper_error.log:[0-9]*: the run reported an error: ERROR: rtl/cse_sram" 1.0 "$out/wrapper_error.log" "$liberty"
expect_failure cut_short "no end line" 1.0 "$out/cut_short.log" "$liberty"
expect_failure wrong_period "clock period 1.0000 ns, expected 0.8 ns" 0.8 "$log" "$liberty"
expect_failure scaled_liberty "fakeram_256x128: clock-pin energy 2.825 pJ" 1.0 "$log" "$out/liberty"

if [ $status -eq 0 ]; then
    echo "sram_duty_bad_input: PASS, every bad input failed"
else
    echo "sram_duty_bad_input: FAIL"
fi
exit $status
