#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${SCAN_NETLIST:-build/flow/final.v}}
database=${2:-${SCAN_DB:-build/flow/final.odb}}
build=${SCAN_BUILD:-build/scan_shift}
start=$SECONDS

fail() {
  echo "scan shift: FAIL, $1 ($((SECONDS - start)) s)"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$database"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$build"
rm -f "$build"/scan_{trace.log,chains.txt,expect.svh,dut.svh,cells.v,models.f,build.log,shift.vvp,shift.log}

# chains, clocks and cell models from the database
echo "scan shift: chains from $database, simulation of $netlist"
SCAN_DB=$database SCAN_BUILD=$build openroad -no_init -exit scripts/scan_trace.tcl > "$build/scan_trace.log" 2>&1
grep '^trace:' "$build/scan_trace.log"
verdict=$(grep -E '^trace: (pass|FAIL, [0-9]+ problems?)$' "$build/scan_trace.log")
[ -n "$verdict" ] || fail "the trace did not finish, see $build/scan_trace.log"
for file in scan_expect.svh scan_dut.svh scan_cells.v scan_models.f; do
  [ -s "$build/$file" ] || fail "the trace wrote no $file"
done

# build
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -I "$build" -s scan_shift_tb \
    -f "$build/scan_models.f" "$build/scan_cells.v" tests/scan/scan_shift_tb.sv "$netlist" \
    > "$build/scan_build.log" 2>&1; then
  tail -20 "$build/scan_build.log"
  fail "the build failed, see $build/scan_build.log"
fi

# shift
vvp -n "$build/scan_shift.vvp" > "$build/scan_shift.log" 2>&1
grep -E '^(chain|scan shift)' "$build/scan_shift.log"
grep -qx 'scan shift PASS' "$build/scan_shift.log" || fail "the simulation missed, see $build/scan_shift.log"
[ "$verdict" = "trace: pass" ] || fail "the trace found ${verdict#trace: FAIL, }"
echo "scan shift: PASS ($((SECONDS - start)) s)"
