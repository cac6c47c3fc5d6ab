#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# every multi-threaded step runs at a fixed thread count, so that a run repeats exactly
export THREADS=${THREADS:-14}
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}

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

step views make views

# sign-off in both modes at every corner
step signoff signoff run signoff/rpc.toml -j "$SIGNOFF_JOBS" --out build/signoff/rpc ${SIGNOFF_ARGS:-}

# the project's own checks on the final database
for check in check-targets clock-skew idle-power scan-shift four-state; do
  step "$check" make "$check"
done

# the strip revision, an ECO on the base's final database, with its own sign-off and checks
strip=build/strip
step strip make strip STRIP=$strip
step strip-sources make strip-sources STRIP=$strip
step strip-views make strip-views STRIP=$strip
step signoff-strip signoff run signoff/rpc_strip.toml -j "$SIGNOFF_JOBS" --out build/signoff/rpc_strip ${SIGNOFF_STRIP_ARGS:-}
step check-strip make check-strip STRIP=$strip
step strip-targets make strip-targets STRIP=$strip
for check in clock-skew idle-power scan-shift; do
  step "$check-strip" make "$check" BUILD=$strip SIGNOFF_SPEF=build/signoff/rpc_strip/parasitics/TT.spef
done

[ ${#names[@]} -eq 0 ] || echo "failed steps: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
