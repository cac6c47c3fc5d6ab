#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

for tool in signoff verilator yosys openroad klayout iverilog; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# the layout, from synthesis to the stream
step flow make gds
step sources make power-sources

# sign-off in both modes at every corner
step signoff signoff run signoff/rpc.toml --out build/signoff/rpc ${SIGNOFF_ARGS:-}

# the project's own checks on the final database
for check in check-targets clock-skew idle-power scan-shift four-state; do
  step "$check" make "$check"
done

[ ${#names[@]} -eq 0 ] || echo "failed steps: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
