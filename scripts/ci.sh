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

for tool in signoff verilator yosys openroad; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

step lock signoff lock
step function signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step place make place
step early signoff run signoff/rpc.toml --early build/flow/place.odb --out build/ci/early
step floorplan make check-floorplan

[ ${#names[@]} -eq 0 ] || echo "failed steps: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
