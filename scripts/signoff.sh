#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# every multi-threaded step runs at a fixed thread count, so that a run repeats exactly
export THREADS=${THREADS:-14}
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# the levels to build and sign off; LEVELS=rpc builds and signs off the base alone, and the ECO levels of late change 1
# need the revision they start from
LEVELS=${LEVELS:-rpc rpc_strip rpc_eco1 rpc_strip_eco1}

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

# waits until a step of the other chain has passed or failed
wait_for_step() {
  while ! grep -qE "^(pass|FAIL) $1$" "$results"; do
    sleep 30
  done
}

has_level() {
  case " $LEVELS " in
    *" $1 "*) return 0 ;;
    *) return 1 ;;
  esac
}

# a level's sign-off, its own checks and then its views, which would delay the verdict by about 11 minutes (run R10);
# the run records its figures in runs/signoff.csv unless SIGNOFF_ARGS says otherwise. A level whose build failed is
# counted as failed in each of these steps and not run, since its views' make target would build it again beside the
# other chain's router (run R13: two detailed routers at once ran the machine out of memory)
level_signoff() {
  local level=$1 flow=$2 views=$3
  local spef=build/signoff/$level/parasitics/TT.spef
  if [ ! -f "$flow/final.odb" ] || grep -q "^FAIL $4$" "$results"; then
    echo "== $level not signed off: its build failed"
    for name in "signoff-$level" "clock-skew-$level" "idle-power-$level" "scan-shift-$level" "views-$level"; do
      echo "FAIL $name" >> "$results"
    done
    return
  fi
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$SIGNOFF_JOBS" --out "build/signoff/$level" ${SIGNOFF_ARGS---record}
  for check in clock-skew idle-power scan-shift; do
    step "$check-$level" make "$check" BUILD="$flow" SIGNOFF_SPEF="$spef"
  done
  step "views-$level" $views
}

# the base's sign-off and checks run beside the strip revision's flow, which starts from the base's final database;
# the base's ECO level follows them, since its layout change routes only the nets that it touches
base_steps() {
  step sources make power-sources
  step check-targets make check-targets
  step four-state make four-state
  level_signoff rpc build/flow "make views" flow
  if has_level rpc_eco1 || has_level rpc_strip_eco1; then
    step eco1-synth make eco1-synth
    step four-state-eco1 make four-state-eco1
  fi
  if has_level rpc_eco1; then
    # Its scratch route needs up to 19 GB, so it waits for the strip chain's routers (27 GB, then the strip ECO level's
    # scratch route). Beside the strip revision's router it left under 1 GB of the machine's 47 GB free (run R14).
    if has_level rpc_strip && has_level rpc_strip_eco1; then
      wait_for_step strip-eco1
    elif has_level rpc_strip; then
      wait_for_step strip
    fi
    step eco1 make eco1
    step check-targets-rpc_eco1 make check-targets BUILD=build/eco1/flow
    level_signoff rpc_eco1 build/eco1/flow "make eco1-views" eco1
  fi
}
base_steps > build/signoff_base.log 2>&1 &
base=$!

# the strip revision, an ECO on the base's final database, with its own sign-off and checks, and its ECO level beside
strip_steps() {
  strip=build/strip
  step strip make strip
  step strip-sources make strip-sources STRIP=$strip
  step check-strip make check-strip STRIP=$strip
  step strip-targets make strip-targets STRIP=$strip
  level_signoff rpc_strip $strip "make strip-views" strip
}
strip_eco1_steps() {
  # its patched netlist comes from the base's chain
  while kill -0 $base 2>/dev/null && ! grep -qE "^(pass|FAIL) eco1-synth$" "$results"; do
    sleep 30
  done
  step strip-eco1 make strip-eco1
  step check-strip-rpc_strip_eco1 make check-strip STRIP=build/strip_eco1
  step strip-targets-rpc_strip_eco1 make strip-targets STRIP=build/strip_eco1
  level_signoff rpc_strip_eco1 build/strip_eco1 "make strip-eco1-views" strip-eco1
}
if has_level rpc_strip; then
  strip_steps > build/signoff_strip.log 2>&1 &
  strip=$!
  # the strip revision's ECO level starts once its final database exists
  if has_level rpc_strip_eco1; then
    while kill -0 $strip 2>/dev/null && ! grep -qE "^(pass|FAIL) strip$" "$results"; do
      sleep 30
    done
    if grep -q "^pass strip$" "$results"; then
      strip_eco1_steps > build/signoff_strip_eco1.log 2>&1
    else
      echo "== strip revision's ECO level not built: the strip revision failed"
      echo "FAIL strip-eco1" >> "$results"
    fi
  fi
  wait $strip
  cat build/signoff_strip.log
  [ -f build/signoff_strip_eco1.log ] && cat build/signoff_strip_eco1.log
else
  echo "== strip revision not built: LEVELS is '$LEVELS'"
fi

wait $base
cat build/signoff_base.log
failed=$(grep -c '^FAIL' "$results")
passed=$(grep -c '^pass' "$results")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
