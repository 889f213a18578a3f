#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release21_cases.sh : release 2.1 checks on changed copies
# ---------------------------------------------------------------------------

# tests/cases/release21_cases.sh inputs OUT_DIR
# tests/cases/release21_cases.sh layout OUT_DIR LAYOUT_DIR

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
group=${1:?usage: release21_cases.sh inputs|layout OUT_DIR [LAYOUT_DIR]}
out=$(mkdir -p "${2:?no OUT_DIR}" && cd "$2" && pwd)
make=${MAKE:-make}
python=${PYTHON:-python3}
release_mk=${RELEASE21_MK:-$root/checks/release21.mk}
sums=$root/checks/release21_inputs.sha256
edit="$python tests/cases/release21_gds_edit.py"
gds_hash="$python scripts/gds_content_hash.py"
status=0

# NAME LOG EXPECTED NOTE COMMAND...: COMMAND must fail with EXPECTED in LOG
expect_failure() {
    local name=$1 log=$2 expected=$3 note=$4
    shift 4
    if "$@" > "$log" 2>&1; then
        echo "$name: FAIL, the check passed"
        status=1
    elif ! grep -q -- "$expected" "$log"; then
        echo "$name: FAIL, not the expected message ($expected)"
        cat "$log"
        status=1
    else
        echo "$name: pass, $note"
        sed 's/^/    /' "$log"
    fi
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

inputs_cases() {
    local copy=$out/inputs
    rm -rf "$copy"
    mkdir -p "$copy"
    grep -v '^#' "$sums" | sed 's/^[0-9a-f]\{64\}  //' | xargs cp --parents -t "$copy" \
        || { echo "inputs_changed: FAIL, listed files could not be copied"; status=1; return; }

    # One byte of the first RTL file
    local changed
    changed=$(grep -v '^#' "$sums" | awk '$2 ~ /^rtl\// { print $2; exit }')
    "$python" -c "import sys; path = sys.argv[1]; data = bytearray(open(path, 'rb').read()); \
data[len(data) // 2] ^= 0x01; open(path, 'wb').write(data)" "$copy/$changed"

    expect_failure inputs_changed "$out/inputs_changed.log" "^$changed: FAILED" \
        "$changed named, release 2.1 input changed" \
        "$make" -s --no-print-directory -C "$copy" -f "$release_mk" release21-inputs RELEASE21_INPUTS="$sums"
    if [ "$(grep -c ': FAILED' "$out/inputs_changed.log")" != 1 ]; then
        echo "inputs_changed: FAIL, other files named too"
        status=1
    fi

    # Date-blind GDS hash on a small stream
    $edit small "$out/small.gds"
    $edit date "$out/small.gds" "$out/small_date.gds"
    local plain_hash date_hash
    plain_hash=$($gds_hash "$out/small.gds" | cut -d' ' -f1)
    date_hash=$($gds_hash "$out/small_date.gds" | cut -d' ' -f1)
    if [ -n "$plain_hash" ] && [ "$plain_hash" = "$date_hash" ] && ! cmp -s "$out/small.gds" "$out/small_date.gds"; then
        echo "gds_small_date: pass, new library date, same hash ${plain_hash:0:12}"
    else
        echo "gds_small_date: FAIL, hashes ${plain_hash:-none} and ${date_hash:-none}"
        status=1
    fi

    # Broken streams
    $edit truncate "$out/small.gds" "$out/truncated.gds"
    $edit short "$out/small.gds" "$out/short.gds"
    $edit no-endlib "$out/small.gds" "$out/no_endlib.gds"
    expect_failure gds_truncated "$out/gds_truncated.log" "truncated in a record" \
        "cut inside the XY record" $gds_hash "$out/truncated.gds"
    expect_failure gds_short_record "$out/gds_short_record.log" "record length 2 " \
        "ENDEL of length 2" $gds_hash "$out/short.gds"
    expect_failure gds_no_endlib "$out/gds_no_endlib.log" "without ENDLIB" \
        "stream cut before ENDLIB" $gds_hash "$out/no_endlib.gds"
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout_cases() {
    local layout=${1:?no LAYOUT_DIR}
    local def=$layout/gadulka_cse.final.def gds=$layout/gadulka_cse.final.gds
    for file in "$def" "$gds"; do
        [ -f "$file" ] || { echo "release21_cases: FAIL, $file missing"; exit 1; }
    done

    # First placed cell one unit east
    rm -rf "$out/def_moved" && mkdir -p "$out/def_moved"
    awk '!moved && / PLACED \( / { for (i = 1; i < NF; i++) if ($i == "PLACED") { $(i + 2) += 1; moved = 1; break } } { print }' \
        "$def" > "$out/def_moved/gadulka_cse.final.def"
    expect_failure eco_def_changed "$out/eco_def_changed.log" "release 2.1 layout changed" \
        "$(diff "$def" "$out/def_moved/gadulka_cse.final.def" | grep -c '^>') line changed" \
        "$make" -s --no-print-directory -f "$release_mk" release21-eco-def RELEASE21_LAYOUT="$out/def_moved"

    rm -rf "$out/gds_shape" "$out/gds_date" && mkdir -p "$out/gds_shape" "$out/gds_date"
    $edit shape "$gds" "$out/gds_shape/gadulka_cse.final.gds"
    expect_failure eco_gds_shape "$out/eco_gds_shape.log" "release 2.1 layout changed" \
        "first XY point moved one unit" \
        "$make" -s --no-print-directory -f "$release_mk" release21-eco-gds RELEASE21_LAYOUT="$out/gds_shape"

    # A new date alone must still pass
    $edit date "$gds" "$out/gds_date/gadulka_cse.final.gds"
    local before after
    before=$(sha256sum < "$gds" | cut -c1-12)
    after=$(sha256sum < "$out/gds_date/gadulka_cse.final.gds" | cut -c1-12)
    if [ "$before" != "$after" ] \
        && "$make" -s --no-print-directory -f "$release_mk" release21-eco-gds RELEASE21_LAYOUT="$out/gds_date" \
            > "$out/eco_gds_date.log" 2>&1; then
        echo "eco_gds_date: pass, file hash $before became $after, content hash unchanged"
        sed 's/^/    /' "$out/eco_gds_date.log"
    else
        echo "eco_gds_date: FAIL, file hashes $before and $after"
        cat "$out/eco_gds_date.log"
        status=1
    fi
}

case $group in
    inputs) inputs_cases ;;
    layout) layout_cases "${3:-}" ;;
    *) echo "release21_cases: unknown group $group"; exit 2 ;;
esac
exit $status
