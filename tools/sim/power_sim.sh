#!/bin/bash
# Activity of one bench test over a window, four-state in Poppy on a routed netlist, to OUT/activity.saif and OUT/pins.tsv
set -euo pipefail

usage="usage: power_sim.sh NETLIST OUT TEST SEED FROM_NS TO_NS"
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?$usage}
out=${2:?$usage}
test=${3:?$usage}
seed=${4:?$usage}
from_ns=${5:?$usage}
to_ns=${6:?$usage}
sim=${SIM_EXE:-poppy}
threads=${POWER_SIM_THREADS:-4}
timeout_s=${POWER_SIM_TIMEOUT_S:-600}

fail() { echo "power sim: FAIL: $*" >&2; exit 2; }

# Tools and inputs
for tool in "$sim" python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit_sram="$platform/verilog/fakeram_256x128.v"
tag_sram="$root/models/fakeram7_64x256.v"
design=${BENCH_DESIGN:-design.json}
for file in "$root/$design" "$kit_sram" "$tag_sram" "$netlist"; do
  [ -f "$file" ] || fail "no file $file"
done
[[ "$from_ns" =~ ^[0-9]+$ && "$to_ns" =~ ^[0-9]+$ ]] && [ "$from_ns" -lt "$to_ns" ] \
  || fail "no window from $from_ns to $to_ns ns"
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "POWER_SIM_THREADS must lie from 1 to 4"
netlist=$(realpath "$netlist")
mkdir -p "$out/sim"
out=$(realpath "$out")
work=$out/sim
rm -f "$out/activity.saif" "$out/pins.tsv" "$work"/activity.*.saif "$work"/run.*.log
cd "$root"

# Bench settings from the design file, design.json unless BENCH_DESIGN names the grade's
read_design() { python3 -c "import json; d = json.load(open('$design')); print($1)"; }
top=$(read_design 'd["bench"]["top"]')
timescale=$(read_design 'd["bench"].get("timescale") or "1ns/1ps"')
period_ns=$(read_design 'd["clocks"][0]["period_ns"]')
mapfile -t bench_files < <(read_design '"\n".join(d["bench"]["files"])')

# Cell and macro models, as the four-state bench reads them
python3 scripts/power_cell_models.py "$netlist" "$work/cells.v" --kit "$platform/verilog/stdcell" \
  --sram "$kit_sram" --sram "$tag_sram" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models"; }
grep -q "(1 OR-writes taken out)" "$work/cells.log" || fail "the data SRAM write was not corrected"
printf '%s\n' "$work/cells.v" "$netlist" "${bench_files[@]}" > "$work/files.f"

options=(--top "$top" --timescale "$timescale" --seed 1 --threads "$threads" --build-threads "$threads"
         --cache "$work/cache" -nospecify --activity-scope "$top.dut")

# Two runs, each writing activity from one end of the window to the end of the run
# The activity has no end time of its own, so the window is the difference of the two files. The start time is
# in ticks of the 1 ps precision.
for edge in from to; do
  [ "$edge" = from ] && edge_ns=$from_ns || edge_ns=$to_ns
  log="$work/run.$edge.log"
  start=$(date +%s.%N)
  status=0
  timeout -k 10 "$timeout_s" "$sim" sim -f "$work/files.f" "${options[@]}" --activity "$work/activity.$edge.saif" \
    --activity-from $((edge_ns * 1000)) +test="$test" +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1 \
    || status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

  grep -v '^poppy: \|: warning: ' "$log" | grep . > "$work/run.$edge.bench" || true
  checks=$(grep -c '^BENCH CHECK FAILED' "$log" || true)
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict="time-out after $timeout_s s"
  elif [ "$status" -gt 128 ]; then
    verdict="crash (signal $((status - 128)))"
  elif [ "$status" -ne 0 ]; then
    verdict="simulator exit $status"
  elif [ "$checks" -gt 0 ]; then
    verdict="$checks checks failed, first $(grep -m1 '^BENCH CHECK FAILED' "$log" | cut -c20-160)"
  elif grep -qx 'BENCH FAIL' "$log" || [ "$(tail -1 "$work/run.$edge.bench")" != "BENCH PASS" ]; then
    verdict="no BENCH PASS line at the end"
  elif [ ! -s "$work/activity.$edge.saif" ]; then
    verdict="no activity written"
  else
    verdict=
  fi
  grep -E "^$test:|^FIGURE" "$work/run.$edge.bench" || true
  [ -z "$verdict" ] || { echo "power sim: FAIL $seconds s, run from $edge_ns ns: $verdict (see $log)"; exit 1; }
  echo "power sim: run from $edge_ns ns passed in $seconds s"
done
cmp -s "$work/run.from.bench" "$work/run.to.bench" || { echo "power sim: FAIL (the two runs differ)"; exit 1; }

# The window must lie in the phase that the bench times: its FIGURE lines where it prints them, else from
# time 0 to the cycle count of its load phase.
log="$work/run.to.log"
end_ps=$(sed -n "s/^FIGURE ${test}_end_ns \([0-9.]*\)$/\1/p" "$log" | awk '{printf "%d", $1 * 1000}')
if [ -n "$end_ps" ]; then
  start_ps=$(sed -n "s/^FIGURE ${test}_start_ns \([0-9.]*\)$/\1/p" "$log" | awk '{printf "%d", $1 * 1000}')
else
  start_ps=0
  cycles=$(sed -n "s/^$test: [0-9]* loads, .* \([0-9][0-9]*\) cycles$/\1/p" "$log" | head -1)
  [ -n "$cycles" ] || { echo "power sim: FAIL (no cycle count of the load phase)"; exit 1; }
  end_ps=$(awk -v cycles="$cycles" -v period="$period_ns" 'BEGIN {printf "%d", cycles * period * 1000}')
fi
[ $((from_ns * 1000)) -ge "${start_ps:-0}" ] && [ $((to_ns * 1000)) -le "$end_ps" ] \
  || { echo "power sim: FAIL (window $from_ns to $to_ns ns leaves the phase from $start_ps to $end_ps ps)"; exit 1; }

# Activity of the window and of every pin
python3 scripts/power_saif.py "$work/activity.from.saif" "$work/activity.to.saif" "$out/activity.saif" \
  --scope "$top/dut" --netlist "$netlist" --duration $(((to_ns - from_ns) * 1000)) --pins "$out/pins.tsv" \
  || { echo "power sim: FAIL (window activity)"; exit 1; }
echo "power sim: PASS, window $from_ns to $to_ns ns inside the phase from $start_ps to $end_ps ps"
