#!/bin/bash
# Regenerate eco/c0/cases.patch: the C0 model's cases against the released tests/cases
set -euo pipefail
cd "$(dirname "$0")/../.."

# The generator rewrites every case, so the copy is made without the committed
# cases patch, which may no longer apply.
patches=""
for part in rtl model tb; do
  if [ -e "eco/c0/$part.patch" ]; then patches="$patches eco/c0/$part.patch"; fi
done
rm -f build/c0/src/applied
make c0-source C0_PATCHES="$patches"
(cd build/c0/src && python3 model/gen_cases.py > /dev/null)

# Paths from the project root and no timestamps, as in the other patches
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a/tests" "$work/b/tests"
ln -s "$PWD/tests/cases" "$work/a/tests/cases"
ln -s "$PWD/build/c0/src/tests/cases" "$work/b/tests/cases"
status=0
(cd "$work" && LC_ALL=C diff -ruN a/tests/cases b/tests/cases > cases.patch) || status=$?
if [ "$status" -gt 1 ]; then exit "$status"; fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$work/cases.patch" > eco/c0/cases.patch
