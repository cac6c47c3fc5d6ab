#!/usr/bin/env bash
# FOUR_STATE_REPLACE="build/x/rpc_seq.sv ..." swaps in files for the RTL files of the same name
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FOUR-STATE FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing cell models: $cells"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#files[@]}" -gt 0 ] || fail "no RTL files in design.json"

for replacement in ${FOUR_STATE_REPLACE:-}; do
  [ -f "$replacement" ] || fail "missing replacement $replacement"
  found=0
  for i in "${!files[@]}"; do
    if [ "$(basename "${files[$i]}")" = "$(basename "$replacement")" ]; then
      echo "using $replacement in place of ${files[$i]}"
      files[$i]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$replacement replaces no RTL file"
done

# the cell library is read as a library, so only the clock-gate cell comes from it
if ! iverilog -g2012 -o "$out/rpc_four_state.vvp" -s rpc_four_state_tb \
    "${files[@]}" tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_64x256.sv \
    tests/four_state/rpc_four_state_tb.sv -l "$cells" > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | tail -20
  fail "iverilog failed, see $out/compile.log"
fi

start=$(date +%s)
vvp -n "$out/rpc_four_state.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(reset:|phase|power-on|rst_|read commands|FOUR-STATE|seed)' "$out/sim.log"
echo "simulation took $seconds s"

if [ "$status" -ne 0 ]; then
  fail "vvp exited with $status, see $out/sim.log"
fi
if [ "$(grep '^FOUR-STATE' "$out/sim.log" | tail -1)" != "FOUR-STATE PASS" ] || grep -q -E 'FOUR-STATE (FAIL|MISS)' "$out/sim.log"; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
