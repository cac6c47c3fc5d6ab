#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# every multi-threaded step runs at a fixed thread count, so that a run repeats exactly
export THREADS=${THREADS:-14}
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# the levels to build and sign off; LEVELS=rpc builds and signs off the base alone
LEVELS=${LEVELS:-rpc rpc_strip}

mkdir -p build
results=build/signoff_steps.txt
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

for tool in signoff verilator yosys openroad klayout iverilog; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# the layout, from synthesis to the stream
step flow make gds

# the base's sign-off and checks run beside the strip revision's flow, which starts from the base's final database
base_signoff() {
  step sources make power-sources
  # the run records its figures in runs/signoff.csv unless SIGNOFF_ARGS says otherwise
  step signoff signoff run signoff/rpc.toml -j "$SIGNOFF_JOBS" --out build/signoff/rpc ${SIGNOFF_ARGS---record}
  for check in check-targets clock-skew idle-power scan-shift four-state; do
    step "$check" make "$check"
  done
  # the views come after the verdict, which they would delay by about 11 minutes (run R10)
  step views make views
}
base_signoff > build/signoff_base.log 2>&1 &
base=$!

# the strip revision, an ECO on the base's final database, with its own sign-off and checks
strip_steps() {
  strip=build/strip
  strip_make="make BUILD=$strip STRIP_BASE=build/flow SIGNOFF_CONFIG=signoff/rpc_strip.toml"
  step strip $strip_make gds
  step strip-sources make strip-sources STRIP=$strip
  # its figures go into runs/signoff.csv beside the base's unless SIGNOFF_STRIP_ARGS says otherwise
  step signoff-strip signoff run signoff/rpc_strip.toml -j "$SIGNOFF_JOBS" --out build/signoff/rpc_strip ${SIGNOFF_STRIP_ARGS---record}
  step check-strip make check-strip STRIP=$strip
  step strip-targets make strip-targets STRIP=$strip
  for check in clock-skew idle-power scan-shift; do
    step "$check-strip" make "$check" BUILD=$strip SIGNOFF_SPEF=build/signoff/rpc_strip/parasitics/TT.spef
  done
  # as for the base, the views come after the verdict
  step strip-views $strip_make views
}
case " $LEVELS " in
  *" rpc_strip "*) strip_steps ;;
  *) echo "== strip revision not built: LEVELS is '$LEVELS'" ;;
esac

wait $base
cat build/signoff_base.log
failed=$(grep -c '^FAIL' "$results")
passed=$(grep -c '^pass' "$results")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
