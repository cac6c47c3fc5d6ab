#!/usr/bin/env bash
# usage: scripts/idle_power.sh [DATABASE]
# environment: POWER_DB, POWER_NETLIST (default: written from the database),
# POWER_SPEF (default: placement estimate), POWER_OUT (default: build/power)
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-${POWER_DB:-build/flow/final.odb}}
out=${POWER_OUT:-build/power}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export QT_QPA_PLATFORM=offscreen

fail() {
  echo "idle_power: FAIL, $*"
  exit 1
}

for tool in openroad verilator tclsh python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$database" ] || fail "no database $database"
mkdir -p "$out"
start=$SECONDS

# netlist
netlist=${POWER_NETLIST:-}
if [ -z "$netlist" ]; then
  netlist=$out/netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/netlist.tcl"
  openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || fail "write_verilog, see $out/netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# cell models from the typical Liberty files
libraries=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz
           "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_*.lib)
lefs=("$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
tclsh scripts/cell_models.tcl "$out/cells.v" "${libraries[@]}" -- "${lefs[@]}" || fail "cell models"

# testbench around the netlist, built again only when an input changes
eval "$(python3 - <<'PY'
import json, shlex
d = json.load(open("design.json"))
print("bench_files=(" + " ".join(shlex.quote(f) for f in d["bench"]["files"]) + ")")
print("period=" + shlex.quote(str(d["clocks"][0]["period_ns"])))
PY
)"
sources=("${bench_files[@]}" scripts/idle_power_top.sv "$netlist")
sha256sum "${sources[@]}" "$out/cells.v" > "$out/build.hash.new"
if [ -x "$out/obj/Vidle_power_top" ] && cmp -s "$out/build.hash.new" "$out/build.hash"; then
  echo "build        reused $out/obj"
else
  rm -f "$out/build.hash"
  verilator --binary --timing --trace -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module idle_power_top -Mdir "$out/obj" -j 4 "${sources[@]}" -v "$out/cells.v" \
    > "$out/build.log" 2>&1 || fail "verilator, see $out/build.log"
  mv "$out/build.hash.new" "$out/build.hash"
  echo "build        $((SECONDS - start)) s"
fi

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1
}

# each run once whole, to check it and find its window, then again to dump the window
for run in idle workload; do
  log=$out/$run.log
  "$out/obj/Vidle_power_top" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    fail "the $run run does not pass on $netlist: $(grep -m1 -E 'BENCH FAIL|%Error' "$log")"
  fi
  if [ "$run" = idle ]; then
    from=$(figure idle_start_ns "$log")
    to=$(figure idle_end_ns "$log")
  else
    from=$(figure workload_start_ns "$log")
    to=$(figure workload_end_ns "$log")
  fi
  [ -n "$from" ] && [ -n "$to" ] || fail "the $run run printed no window, see $log"
  "$out/obj/Vidle_power_top" "+test=$run" "+period_ns=$period" "+dump_file=$out/$run.vcd" \
    "+dump_start_ns=$from" "+dump_end_ns=$to" > "$out/$run.dump.log" 2>&1
  grep -q '^DUMP END' "$out/$run.dump.log" || fail "no waveform of the $run window, see $out/$run.dump.log"
  echo "window       $run from $from ns to $to ns, $(( (to - from) * 1000000 / ${period/./} )) cycles"
done

# power of each window
POWER_DB=$database POWER_IDLE_VCD=$out/idle.vcd POWER_LOAD_VCD=$out/workload.vcd \
  POWER_SCOPE=idle_power_top/bench/dut openroad -no_init -exit scripts/idle_power.tcl > "$out/power.log" 2>&1
status=$?
grep -E '^(idle|load|ratio|idle_power:) ' "$out/power.log"
grep -q '^idle_power: ' "$out/power.log" || fail "no verdict, see $out/power.log"
echo "time         $((SECONDS - start)) s"
exit $status
