#!/usr/bin/env bash
# Regenerated bench cases against the committed ones

set -euo pipefail

fail() {
  echo "compare_cases: FAIL: $*"
  exit 1
}

[ "$#" -eq 2 ] || fail "usage: scripts/compare_cases.sh REGENERATED COMMITTED"
regenerated=$1
committed=$2
[ -d "$regenerated" ] || fail "no folder $regenerated"
[ -d "$committed" ] || fail "no folder $committed"

# List the regenerated run folders
mapfile -t runs < <(find "$regenerated" -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | sort)
[ "${#runs[@]}" -gt 0 ] || fail "$regenerated holds no run folder"

# Compare each folder both ways, so that a missing or extra file counts too
differ=0
for run in "${runs[@]}"; do
  if ! diff -r -q "$regenerated/$run" "$committed/$run"; then
    echo "compare_cases: $run differs from $committed/$run"
    differ=$((differ + 1))
  fi
done
echo "compare_cases: ${#runs[@]} folders compared, $differ differ"
[ "$differ" -eq 0 ] || fail "regenerate the cases with tests/gen_cases.py and commit them"
echo "compare_cases: PASS"
