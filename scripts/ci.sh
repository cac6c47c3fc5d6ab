#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/steps.txt
: > "$results"

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

for tool in signoff verilator yosys openroad; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# late change 1 runs beside the base's layout: the patched copy's function and its synthesized netlist's constraints, for both
# of its levels; its mutants run in make signoff
eco1_steps() {
  step eco1-source make eco1-source
  step eco1-function signoff run signoff/rpc_eco1.toml --only lock,design,bench,coverage --out build/ci/function_eco1
  step eco1-synth make eco1-synth
  for level in rpc_eco1 rpc_strip_eco1; do
    step "early-$level" signoff run "signoff/$level.toml" --early build/eco1/synth/synth.v --out "build/ci/early_$level"
  done
}
step lock signoff lock
step function signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
# two Verilator builds at once spoil each other's precompiled headers, so the ECO level starts after the base's bench
eco1_steps > build/ci/eco1.log 2>&1 &
eco1=$!
step place make place
step early signoff run signoff/rpc.toml --early build/flow/place.odb --out build/ci/early
step floorplan make check-floorplan

wait $eco1
cat build/ci/eco1.log
failed=$(grep -c '^FAIL' "$results")
passed=$(grep -c '^pass' "$results")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
