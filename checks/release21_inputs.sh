#!/bin/sh
# ---------------------------------------------------------------------------
# release21_inputs.sh : hash list of release 2.1 layout inputs
# ---------------------------------------------------------------------------

set -eu

release=940dc7c
out=checks/release21_inputs.sha256

cd "$(git rev-parse --show-toplevel)"
git rev-parse -q --verify "$release^{commit}" > /dev/null \
    || { echo "release21_inputs: commit $release not in this clone" >&2; exit 1; }

# Input paths
paths="rtl tb model constraints kit flow scripts tools eco checks designs design.json
    signoff/gadulka_cse.power.toml signoff/gadulka_cse.toml signoff/gadulka_cse_g125.toml
    signoff/gadulka_cse_eco1.toml signoff/gadulka_cse_eco1_g125.toml
    signoff/gadulka_cse.limits.toml signoff/gadulka_cse_g125.limits.toml tests"

# A link would be checked through its target, so the list takes plain files only.
if git ls-tree -r "$release" -- $paths | grep -qv '^100'; then
    echo "release21_inputs: $release holds links or submodules under the input paths" >&2
    exit 1
fi

# Documents are not layout inputs.
git ls-tree -r --name-only "$release" -- $paths \
    | grep -v -E '\.rst$|(^|/)README[^/]*$' > "$out.names"

{
    echo "# ---------------------------------------------------------------------------"
    echo "# release21_inputs.sha256 : written by checks/release21_inputs.sh at $release"
    echo "# ---------------------------------------------------------------------------"
    while read -r name; do
        hash=$(git show "$release:$name" | sha256sum)
        echo "${hash%% *}  $name"
    done < "$out.names"
} > "$out.new"

count=$(grep -vc '^#' "$out.new")
rm "$out.names"
mv "$out.new" "$out"
echo "release21_inputs: $count files of $release in $out"
