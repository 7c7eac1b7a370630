#!/usr/bin/env bash
# Four-state reset check in Icarus

set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

fail() {
  echo "four_state_check: FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Take the clock gate model from the kit, since Icarus cannot read the whole cell file
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "kit cell models not found at $kit_cells"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /{take=1} take{print} take && /^endprimitive/{exit}' "$kit_cells"
  awk '/^module ICGx1_ASAP7_75t_R /{take=1} take{print} take && /^endmodule/{exit}' "$kit_cells"
} > "$out/kit_clock_gate.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$out/kit_clock_gate.v" || fail "clock gate model not found in $kit_cells"
grep -q '^primitive altos_latch' "$out/kit_clock_gate.v" || fail "latch primitive not found in $kit_cells"

# Collect packages first, then the rest of the RTL and the macro models
mapfile -t packages < <(ls rtl/*_pkg.sv 2>/dev/null || true)
mapfile -t modules < <(ls rtl/*.sv | grep -v '_pkg\.sv$')
mapfile -t models < <(ls tb/models/*.v)
[ "${#modules[@]}" -gt 0 ] || fail "no RTL found"
[ "${#models[@]}" -gt 0 ] || fail "no macro models found"
bench=tests/four_state/gavle_four_state_tb.sv

# Size the top and the bench to the configuration's pipe count, 3 for release 1.1 and 4 for the derivative
pipes=${PIPES:-3}
[[ "$pipes" =~ ^[3-5]$ ]] || fail "PIPES is '$pipes', and the accepted pipe counts are 3 to 5"

# Compile, passing extra arguments such as -DFOUR_STATE_UNDRIVEN on to iverilog
echo "four_state_check: compiling ${#packages[@]} packages, ${#modules[@]} modules, ${#models[@]} models, $pipes pipes"
set +e
iverilog -g2012 -gsupported-assertions -o "$out/sim.vvp" -s gavle_four_state_tb -DGAVLE_NUM_PIPES="$pipes" \
  -Pgavle_four_state_tb.P="$pipes" "$@" \
  "$out/kit_clock_gate.v" "${models[@]}" "${packages[@]}" "${modules[@]}" "$bench" > "$out/compile.log" 2>&1
status=$?
set -e
cat "$out/compile.log"
[ "$status" -eq 0 ] || fail "iverilog exited with $status"
# Accept the note on constant selects, which only widens an always_comb sensitivity list
if grep -E ': (error|sorry):' "$out/compile.log" | grep -qv 'constant selects in always_\* processes are not fully supported'; then
  fail "iverilog reported an error or an unsupported construct"
fi
if grep -qE 'warning: Port .* expects' "$out/compile.log"; then
  fail "a port width differs between the bench and the top"
fi

echo "four_state_check: simulating"
set +e
timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
set -e
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
if grep -qiE 'error|FOUR STATE FAIL' "$out/sim.log"; then
  fail "the simulation reported a failure"
fi
[ "$(grep -v '^\$finish\|finish called' "$out/sim.log" | tail -n 1)" = "FOUR STATE PASS" ] || fail "no FOUR STATE PASS line"

echo "four_state_check: PASS"
