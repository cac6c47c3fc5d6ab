#!/usr/bin/env bash
# the workload window's waveform given as idle and the idle window's as full load
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${POWER_OUT:-build/power}
database=${1:-${POWER_DB:-build/flow/final.odb}}
for file in "$out/idle.vcd" "$out/workload.vcd"; do
  [ -f "$file" ] || { echo "missing $file: run scripts/idle_power.sh first"; exit 2; }
done
mkdir -p "$out/cases"
ln -sf ../workload.vcd "$out/cases/idle.vcd"
ln -sf ../idle.vcd "$out/cases/workload.vcd"
POWER_DB=$database POWER_IDLE_VCD=$out/cases/idle.vcd POWER_LOAD_VCD=$out/cases/workload.vcd \
  POWER_SCOPE=idle_power_top/bench/dut openroad -no_init -exit scripts/idle_power.tcl
