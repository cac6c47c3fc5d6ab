#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

# sources, bench top, runs and clock period come from design.json
eval "$(python3 - <<'PY'
import json, shlex
d = json.load(open("design.json"))
b = d["bench"]
files = d["files"] + b["files"]
incs = [f"-I{p}" for p in d.get("inc", []) + b.get("inc", [])]
print("top=" + shlex.quote(b["top"]))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("incs=(" + " ".join(shlex.quote(i) for i in incs) + ")")
print("runs=(" + " ".join(shlex.quote(r) for r in b["plusargs"]) + ")")
print("period=" + shlex.quote(str(d["clocks"][0]["period_ns"])))
PY
)"

# runs named on the command line replace the list, e.g. +test=ecc
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# the clock-gate cell comes from the platform's own cell models, read in place
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "missing cell models: $cells"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

echo "== build"
if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
    -Mdir "$out/obj" -j 8 "${incs[@]}" "${files[@]}" -v "$cells" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_,=.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/V$top" $run "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error' "$log")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done
printf 'runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
