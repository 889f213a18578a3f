#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# snapshot.sh : copy of one flow run's layouts for measurement
# ---------------------------------------------------------------------------
#
# scripts/measure/snapshot.sh OUT_DIR NAME=PATH... [-- NAME=PATH...]
#
# Each group names files in flow order, and each file must be at least as
# new as the one before it in its group, or the flow is running or was run
# in part, and the copy is refused. A name may stand in several groups.
# The copy is redone only when a file's content changed.
set -euo pipefail

out=$1
shift

stamp() { stat -c '%Y.%y' "$1"; }

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

previous=""
previous_time=0
entries=()
for entry in "$@"; do
    if [[ $entry == -- ]]; then
        previous=""
        previous_time=0
        continue
    fi
    name=${entry%%=*}
    path=${entry#*=}
    if [[ " ${entries[*]} " != *" $entry "* ]]; then
        entries+=("$entry")
    fi
    if [[ ! -s $path ]]; then
        echo "snapshot: FAIL missing input $path"
        exit 1
    fi
    time=$(stat -c %Y "$path")
    if (( time < previous_time )); then
        echo "snapshot: FAIL $path is older than $previous, so they are not of one flow run"
        exit 1
    fi
    previous=$path
    previous_time=$time
done

# ---------------------------------------------------------------------------
# Copy
# ---------------------------------------------------------------------------

mkdir -p "$out"
manifest=$out/manifest.txt
next=$(mktemp "$out/manifest.XXXXXX")
for entry in "${entries[@]}"; do
    name=${entry%%=*}
    path=${entry#*=}
    printf '%-14s %s  %s  %s\n' "$name" "$(sha256sum < "$path" | cut -c1-64)" \
        "$(date -u -r "$path" '+%Y-%m-%d %H:%M:%S')" "$(readlink -f "$path")" >> "$next"
done

if [[ -f $manifest ]] && cmp -s "$next" "$manifest"; then
    rm "$next"
    echo "snapshot: unchanged, $(wc -l < "$manifest") files"
    exit 0
fi

for entry in "${entries[@]}"; do
    name=${entry%%=*}
    path=${entry#*=}
    before=$(stamp "$path")
    cp "$path" "$out/$name.new"
    if [[ $(stamp "$path") != "$before" ]]; then
        echo "snapshot: FAIL $path changed while it was copied"
        rm -f "$out"/*.new "$next"
        exit 1
    fi
done

# The copies must still match the hashes taken before them.
while read -r name hash rest; do
    if [[ $(sha256sum < "$out/$name.new" | cut -c1-64) != "$hash" ]]; then
        echo "snapshot: FAIL $name changed between hashing and copying"
        rm -f "$out"/*.new "$next"
        exit 1
    fi
done < "$next"

for entry in "${entries[@]}"; do
    name=${entry%%=*}
    mv "$out/$name.new" "$out/$name"
done
mv "$next" "$manifest"
echo "snapshot: new copy of ${#entries[@]} files"
cat "$manifest"
