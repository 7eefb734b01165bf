#!/bin/bash
# Regenerate eco/e0/cases.patch (or the file given): the E0 model's cases against the D1 cases
set -euo pipefail
cd "$(dirname "$0")/../.."
output=${1:-eco/e0/cases.patch}

# The D1 copy with its cases is the base of every E0 patch. The cases need only
# the model, so they are generated in a folder of their own from the D1 model
# with eco/e0/model.patch applied.
make -s d1-source
work=build/e0/cases
rm -rf "$work"
mkdir -p "$work/tests"
cp -r build/d1/src/model "$work/"
cp -r build/d1/src/tests/cases "$work/tests/"
patch -s -p1 -d "$work" < eco/e0/model.patch
(cd "$work" && python3 model/gen_cases.py > /dev/null)

# Paths from the project root and no timestamps, as in the other patches
compare=$(mktemp -d)
trap 'rm -rf "$compare"' EXIT
mkdir -p "$compare/a/tests" "$compare/b/tests"
ln -s "$PWD/build/d1/src/tests/cases" "$compare/a/tests/cases"
ln -s "$PWD/$work/tests/cases" "$compare/b/tests/cases"
status=0
(cd "$compare" && LC_ALL=C diff -ruN a/tests/cases b/tests/cases > cases.patch) || status=$?
if [ "$status" -gt 1 ]; then exit "$status"; fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$compare/cases.patch" > "$output"
