#!/bin/bash
# Shift constraints with clock-wide hold exceptions

# Start both hold false paths of the shift constraints at the clocks, as they once were, so that they also cut the
# hold check from the scan enable, which is timed on clk, to the flip-flops of chain 15 on hclk.
set -euo pipefail
out="${1:-build/ci/shift_clock_hold.sdc}"
mkdir -p "$(dirname "$out")"
sed -e 's/^set_false_path -hold -from \[all_registers -clock clk\]/set_false_path -hold -from [get_clocks clk]/' \
  -e 's/^set_false_path -hold -from \[all_registers -clock hclk\]/set_false_path -hold -from [get_clocks hclk]/' \
  constraints/gavle_lmcs_shift.sdc > "$out"
changed=$(diff constraints/gavle_lmcs_shift.sdc "$out" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "damage_shift_hold: FAIL: expected 2 changed lines, found $changed"
  exit 1
fi
echo "damage_shift_hold: wrote $out with 2 clock-wide hold exceptions"
