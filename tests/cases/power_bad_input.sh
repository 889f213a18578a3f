#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_bad_input.sh : power breakdown refuses damaged sign-off output
# ---------------------------------------------------------------------------

# tests/cases/power_bad_input.sh SIGNOFF CELLS OUT_DIR
# Passes only when the breakdown accepts an intact copy of the sign-off
# output and fails, with its own message, on each damaged copy below.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff=${1:?usage: power_bad_input.sh SIGNOFF CELLS OUT_DIR}
cells=${2:?usage: power_bad_input.sh SIGNOFF CELLS OUT_DIR}
out=${3:?usage: power_bad_input.sh SIGNOFF CELLS OUT_DIR}
python=${PYTHON:-python3}
breakdown=$root/scripts/power/breakdown.py
stages="1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts 5_1_grt
        5_2_detailed_route 5_2_route 6_final"

for file in power/instances.tsv activity/activity.tcl report.json; do
    [ -s "$signoff/$file" ] || { echo "power_bad_input: missing input $signoff/$file"; exit 1; }
done

# ---------------------------------------------------------------------------
# Copies of the sign-off output
# ---------------------------------------------------------------------------

# NAME: a copy whose files link to the originals, to be replaced one by one
copy() {
    local name=$1
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name/power" "$out/$name/activity"
    ln -s "$signoff/power/instances.tsv" "$out/$name/power/instances.tsv"
    ln -s "$signoff/activity/activity.tcl" "$out/$name/activity/activity.tcl"
    ln -s "$signoff/report.json" "$out/$name/report.json"
}

# NAME FILE AWK: FILE of the copy rewritten by AWK from the original
damage() {
    local name=$1 file=$2 program=$3
    rm "$out/$name/$file"
    awk "$program" "$signoff/$file" > "$out/$name/$file"
}

copy intact

copy missing_power
rm "$out/missing_power/power/instances.tsv"

# The first flop listed takes a name that the layout does not hold, is
# dropped, or loses its last two columns.
first_flop='BEGIN { FS = OFS = "\t" } !done && $2 ~ /^SDFH/ { done = 1; '

copy unknown_instance
damage unknown_instance power/instances.tsv "$first_flop"'$1 = $1 "_stray" } { print }'

copy dropped_instance
damage dropped_instance power/instances.tsv "$first_flop"'next } { print }'

copy cut_line
damage cut_line power/instances.tsv "$first_flop"'NF = 4 } { print }'

# Sign-off's total raised by 1%, beyond the 0.5% that the sums may differ
copy power_raised
damage power_raised report.json '/"power_mw":/ { sub(/[0-9.]+,$/, sprintf("%.6f,", $2 * 1.01)) } { print }'

copy garbled_activity
damage garbled_activity activity/activity.tcl 'NR == 100 { sub(/\} *$/, "") } { print }'

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

status=0

run() {
    "$python" "$breakdown" --cells "$cells" --stages $stages --signoff "$out/$1" --clocks clk fclk \
        --out "$out/$1/breakdown" > "$out/$1.log" 2>&1
}

# NAME EXPECTED: the run must fail with EXPECTED in its message.
expect_failure() {
    local name=$1 expected=$2
    run "$name"
    local code=$?
    if [ $code -ne 1 ]; then
        echo "case $name: exit $code, expected 1"
        status=1
    elif ! grep -q "^power_breakdown: FAIL .*$expected" "$out/$name.log"; then
        echo "case $name: failed, not as expected"
        cat "$out/$name.log"
        status=1
    else
        echo "case $name: $(cut -c1-160 "$out/$name.log")"
    fi
}

if run intact && grep -q '^power_breakdown: PASS' "$out/intact.log"; then
    echo "control intact: $(cut -c1-160 "$out/intact.log")"
else
    echo "control intact: the breakdown refused the intact copy"
    cat "$out/intact.log"
    status=1
fi

expect_failure missing_power "missing input .*missing_power/power/instances.tsv"
expect_failure unknown_instance "differ: 1 only in .*instances.tsv (in_data_q.*_stray), 1 only in .*6_final.txt"
expect_failure dropped_instance "differ: 1 only in [^ ]*6_final.txt"
expect_failure cut_line 'instances.tsv:[0-9]*: unparsed line: .*SDFH'
expect_failure power_raised "sign-off gives .* apart, more than 0.5%"
expect_failure garbled_activity "activity.tcl:100: unparsed line"

if [ $status -eq 0 ]; then
    echo "power_bad_input: PASS, every bad input failed"
else
    echo "power_bad_input: FAIL"
fi
exit $status
