#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# manifest.sh : sizes, hashes, commit and run of the views
# ---------------------------------------------------------------------------
#
# scripts/handoff/manifest.sh OUT RUN FILE...
set -euo pipefail

out=$1
run=$2
shift 2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit-dirty"
fi

{
    echo "# Hand-off views of gadulka_cse"
    echo "# commit $commit"
    echo "# run    $run"
    echo "# file bytes sha256"
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "manifest: FAIL missing view $file" >&2
            exit 1
        fi
        printf '%-24s %12d %s\n' "$(basename "$file")" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
    done
} > "$out.new"
mv "$out.new" "$out"
cat "$out"
