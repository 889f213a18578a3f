#!/bin/bash
# ---------------------------------------------------------------------------
# gating_phase_mutant.sh : staging bank gate keyed to the scatter phase
# ---------------------------------------------------------------------------
#
# The copy opens the read term of u_stage.bank0's clock gate on the
# sequencer's scatter phase instead of the scatter's issue registers. The
# workload run must fail on it and pass on an unchanged copy.

set -u
cd "$(dirname "$0")/../.."
name=gating_phase_mutant
out=${GATING_CASE_DIR:-build/gating_case}/phase_mutant

fail() {
    echo "$name: $*"
    exit 1
}

test -n "${SIM_FOUR_STATE:-}" || fail "SIM_FOUR_STATE is not set"
test -n "${GATING_MODELS:-}" || fail "GATING_MODELS is not set"
for file in $GATING_MODELS; do
    test -f "$file" || fail "model $file not found"
done

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/clean" "$out/mutant"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json not read"
for copy in clean mutant; do
    for file in $rtl; do
        mkdir -p "$out/$copy/$(dirname "$file")"
        cp "$file" "$out/$copy/$file" || fail "$file not copied"
    done
done

# Each edit must match exactly once, so that a change in the sources stops
# the case instead of leaving the copy unmutated.
edit() {
    python3 - "$out/mutant/$1" "$2" "$3" <<'PYTHON' || fail "edit of $1 did not apply"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON
}

edit rtl/cse_sequencer.v \
    "    output wire         drain_go," \
    $'    output wire         drain_go,\n    output wire         scatter_phase,'
edit rtl/cse_sequencer.v \
    "    assign drain_go = writes_done & (scatter | drain);" \
    $'    assign drain_go = writes_done & (scatter | drain);\n    assign scatter_phase = scatter;'
edit rtl/gadulka_cse.v \
    "    wire         drain_go;" \
    $'    wire         drain_go;\n    wire         scatter_phase;'
edit rtl/gadulka_cse.v \
    "        .drain_go        (drain_go)," \
    $'        .drain_go        (drain_go),\n        .scatter_phase   (scatter_phase),'
edit rtl/gadulka_cse.v \
    "        .reads_left   (staging_reads_left)," \
    $'        .reads_left   (staging_reads_left),\n        .scatter_phase (scatter_phase),'
edit rtl/cse_stage_store.v \
    "    input  wire         reads_left," \
    $'    input  wire         reads_left,\n    input  wire         scatter_phase,'
edit rtl/cse_stage_store.v \
    "        .clock_enable (write_lower_even | reads_lower)," \
    "        .clock_enable (write_lower_even | (scatter_phase & ~read_pair[0])),"

# ---------------------------------------------------------------------------
# Workload runs
# ---------------------------------------------------------------------------

plusargs=$(python3 -c "
import json
design = json.load(open('design.json'))
runs = [run for run in design['bench']['plusargs'] if '+test=workload' in run.split()]
print(runs[0] + ' +period_ns=' + str(design['clocks'][0]['period_ns']))
") || fail "no workload run in design.json"
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")

for copy in clean mutant; do
    list=$out/$copy/files.f
    printf '%s\n' $GATING_MODELS > "$list"
    for file in $rtl; do
        echo "$out/$copy/$file" >> "$list"
    done
    printf '%s\n' $bench >> "$list"
    $SIM_FOUR_STATE $top +incdir+tb -f "$list" $plusargs > "$out/$copy/run.log" 2>&1
    echo $? > "$out/$copy/status"
done

clean_status=$(cat "$out/clean/status")
clean_last=$(tail -1 "$out/clean/run.log")
test "$clean_status" -eq 0 && test "$clean_last" = "BENCH PASS" \
    || fail "the unchanged copy did not pass (status $clean_status, last line '$clean_last'), see $out/clean/run.log"

# A mutant run counts as caught only when the bench ran and reported it,
# not when it stopped for another reason such as a build error.
mutant_status=$(cat "$out/mutant/status")
asserted=$(grep -c "cse_sram_256x128: ce high while clock_enable is low" "$out/mutant/run.log")
grep -q "u_stage.bank0" "$out/mutant/run.log" || asserted=0
scoreboard=$(grep -c "^BENCH FAIL$" "$out/mutant/run.log")
echo "$name: mutant run status $mutant_status, $asserted wrapper assertion failures on u_stage.bank0, BENCH FAIL lines $scoreboard"
if [ "$mutant_status" -eq 0 ] && [ "$(tail -1 "$out/mutant/run.log")" = "BENCH PASS" ]; then
    fail "the mutant passed the workload run"
fi
if [ "$asserted" -eq 0 ] && [ "$scoreboard" -eq 0 ]; then
    fail "the mutant run failed without a bench verdict, see $out/mutant/run.log"
fi
echo "$name: the workload run failed on the mutant and passed on the unchanged copy"
