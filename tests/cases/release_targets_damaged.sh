#!/usr/bin/env bash
# Release target check on damaged inputs

set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Write a class file from buffer counts in the script's class order
classes() {
  local file=$1
  shift
  local names=(scan crossing input_margin input_other function sram other unclassified)
  local total=0
  printf 'class\tchains\tbuffers\tunneeded\tuntimed\n' > "$file"
  for index in "${!names[@]}"; do
    printf '%s\t0\t%s\t0\t0\n' "${names[$index]}" "$1" >> "$file"
    total=$((total + $1))
    shift
  done
  printf 'total\t0\t%s\t0\t0\n' "$total" >> "$file"
}

# Write a report with the given figures
report() {
  printf '{"verdict": "PASS", "figures": {%s}}\n' "$2" > "$1"
}

# Good pair: 3,000 hold buffers, cells down by the 3,410 removed, power under release 1.0
classes "$work/good.tsv" 300 6 1900 100 500 194 0 0
report "$work/good.json" '"placed_cells": 75454, "power_mw": 107.0'

# Release 1.0's own figures, which miss the hold-buffer target only
classes "$work/release.tsv" 369 6 2052 111 3503 369 0 0
report "$work/release.json" '"placed_cells": 78864, "power_mw": 107.21767915213886'

# Damaged copies of the good pair
report "$work/power.json" '"placed_cells": 75454, "power_mw": 110.0'
report "$work/cells.json" '"placed_cells": 80000, "power_mw": 107.0'
classes "$work/buffers.tsv" 300 6 2400 100 500 194 0 0
report "$work/no_power.json" '"placed_cells": 75454'
report "$work/text_cells.json" '"placed_cells": "75,454", "power_mw": 107.0'
grep -v '^sram' "$work/good.tsv" > "$work/no_sram.tsv"

# Run one case and compare its outcome and its failing line with the expected ones
check() {
  local name=$1 tsv=$2 json=$3 expected=$4 pattern=$5
  local status=0
  echo "release_targets_damaged: $name"
  python3 scripts/check_release_targets.py --classes "$tsv" --report "$json" > "$work/$name.log" 2>&1 || status=$?
  sed 's/^/  /' "$work/$name.log"
  if [ "$status" -ne "$expected" ]; then
    echo "release_targets_damaged: FAIL $name: exit $status, expected $expected"
    failed=$((failed + 1))
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    echo "release_targets_damaged: FAIL $name: no line matches '$pattern'"
    failed=$((failed + 1))
  fi
}

check good "$work/good.tsv" "$work/good.json" 0 '^release_targets: PASS, 3 of 3'
check release "$work/release.tsv" "$work/release.json" 1 '^release_targets: FAIL on hold buffers$'
check power_110 "$work/good.tsv" "$work/power.json" 1 '^release_targets: FAIL workload power: 110.00 mW'
check cells_80000 "$work/good.tsv" "$work/cells.json" 1 '^release_targets: FAIL routed cells: 80,000'
check buffers_3500 "$work/buffers.tsv" "$work/good.json" 1 '^release_targets: FAIL hold buffers: 3,500'
check no_power "$work/good.tsv" "$work/no_power.json" 1 '^release_targets: FAIL sign-off figures: .* no figure power_mw'
check text_cells "$work/good.tsv" "$work/text_cells.json" 1 "^release_targets: FAIL sign-off figures: .*placed_cells is '75,454'"
check no_sram "$work/no_sram.tsv" "$work/good.json" 1 '^release_targets: FAIL SRAM inputs: not in'
check no_classes "$work/missing.tsv" "$work/good.json" 1 '^release_targets: FAIL class counts: .*No such file'
check no_report "$work/good.tsv" "$work/missing.json" 1 '^release_targets: FAIL sign-off figures: .*No such file'

if [ "$failed" -gt 0 ]; then
  echo "release_targets_damaged: FAIL, $failed cases went wrong"
  exit 1
fi
echo "release_targets_damaged: PASS, the check passed the good pair, failed release 1.0 on hold buffers, and failed every damaged copy"
