#!/bin/bash
# Testbench runs of design.json in Poppy, four-state: usage bench.sh rtl WORK | bench.sh netlist WORK NETLIST
# BENCH_PLUSARGS, runs separated by semicolons, stands for the design file's list, and BENCH_QUEUE_DEPTH builds
# the RTL with that request queue depth.
set -euo pipefail

usage="usage: bench.sh rtl WORK | bench.sh netlist WORK NETLIST"
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:?$usage}
work=${2:?$usage}
sim=${SIM_EXE:-poppy}
threads=${BENCH_THREADS:-4}
timeout_s=${BENCH_TIMEOUT_S:-120}
depth=${BENCH_QUEUE_DEPTH:-}

fail() { echo "bench $mode: FAIL: $*" >&2; exit 2; }

case "$mode" in
  rtl) netlist= ;;
  netlist) netlist=${3:?$usage} ;;
  *) fail "$usage" ;;
esac
if [ -n "$depth" ]; then
  [ "$mode" = rtl ] || fail "BENCH_QUEUE_DEPTH needs the RTL, since a netlist has no parameters"
  [[ "$depth" =~ ^[1-9][0-9]*$ ]] || fail "BENCH_QUEUE_DEPTH must be a positive number, not $depth"
fi

# Tools and inputs
for tool in "$sim" python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit_sram="$platform/verilog/fakeram_256x128.v"
tag_sram="$root/models/fakeram7_64x256.v"
design=${BENCH_DESIGN:-design.json}
for file in "$root/$design" "$kit_sram" "$tag_sram" ${netlist:+"$netlist"}; do
  [ -f "$file" ] || fail "no file $file"
done
for file in ${BENCH_EXTRA_FILES:-}; do
  [ -f "$file" ] || fail "no file $file"
done
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "BENCH_THREADS must lie from 1 to 4"
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/cache" "$work"/run.*.log
cd "$root"

# Bench settings from the design file, design.json unless BENCH_DESIGN names the grade's
read_design() { python3 -c "import json; d = json.load(open('$design')); print($1)"; }
top=$(read_design 'd["bench"]["top"]')
timescale=$(read_design 'd["bench"].get("timescale") or "1ns/1ps"')
period_ns=$(read_design 'd["clocks"][0]["period_ns"]')
if [ -n "${BENCH_PLUSARGS:-}" ]; then
  mapfile -t plusargs < <(echo "$BENCH_PLUSARGS" | tr ';' '\n' | sed 's/^ *//; s/ *$//' | grep .)
else
  mapfile -t plusargs < <(read_design '"\n".join(d["bench"]["plusargs"])')
fi
mapfile -t bench_files < <(read_design '"\n".join(d["bench"]["files"])')
[ "${#plusargs[@]}" -gt 0 ] || fail "$design lists no bench runs"

# Macro models
# The kit's data SRAM model ORs a write into the old word. The macro writes the word as given, as its Liberty
# has it, so the copy takes the OR out. The tag SRAM is the project's own model.
if [ "$mode" = rtl ]; then
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$kit_sram" > "$work/fakeram_256x128.v"
  [ "$(grep -c 'mem\[addr_in\] <= (wd_in);' "$work/fakeram_256x128.v")" -eq 1 ] \
    || fail "the write of $kit_sram is not the one expected"
  {
    read_design '"\n".join(d["files"])'
    ls models/*.v
    echo "$work/fakeram_256x128.v"
  } > "$work/files.f"
else
  python3 scripts/power_cell_models.py "$netlist" "$work/cells.v" --kit "$platform/verilog/stdcell" \
    --sram "$kit_sram" --sram "$tag_sram" > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; fail "cell models"; }
  grep -q "(1 OR-writes taken out)" "$work/cells.log" || fail "the data SRAM write was not corrected"
  printf '%s\n' "$work/cells.v" "$(realpath "$netlist")" > "$work/files.f"
fi
printf '%s\n' "${bench_files[@]}" ${BENCH_EXTRA_FILES:-} >> "$work/files.f"

options=(--top "$top" --timescale "$timescale" --seed 1 --threads "$threads" --build-threads "$threads"
         --cache "$work/cache")
[ "$mode" = netlist ] && options+=(-nospecify)
[ -n "$depth" ] && options+=(-G "REQ_QUEUE_DEPTH=$depth" +define+QUEUE_DEPTH_OVERRIDE)

# Runs
# The simulator exits 0 after BENCH FAIL, so a run passes only on exit 0, a BENCH PASS as the bench's last line
# and no failed check.
selected=${BENCH_RUNS:-$(seq -s ' ' 1 "${#plusargs[@]}")}
passed=0
failed=0
for index in $selected; do
  [ "$index" -ge 1 ] && [ "$index" -le "${#plusargs[@]}" ] || fail "no bench run $index"
  args=${plusargs[$((index - 1))]}
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$index.log"
  read -r -a words <<< "$args"
  start=$(date +%s.%N)
  status=0
  timeout -k 10 "$timeout_s" "$sim" sim -f "$work/files.f" "${options[@]}" "${words[@]}" +period_ns="$period_ns" \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

  last=$(grep -v '^poppy: \|: warning: ' "$log" | grep . | tail -1 || true)
  checks=$(grep -c '^BENCH CHECK FAILED' "$log" || true)
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict="time-out after $timeout_s s"
  elif [ "$status" -gt 128 ]; then
    verdict="crash (signal $((status - 128)))"
  elif [ "$status" -ne 0 ]; then
    verdict="simulator exit $status"
  elif [ "$checks" -gt 0 ]; then
    verdict="$checks checks failed, first $(grep -m1 '^BENCH CHECK FAILED' "$log" | cut -c20-160)"
  elif grep -qx 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    verdict="no BENCH PASS line at the end"
  else
    verdict=
  fi

  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    printf 'PASS  %5s s  %s\n' "$seconds" "$name"
  else
    failed=$((failed + 1))
    printf 'FAIL  %5s s  %s: %s (see %s)\n' "$seconds" "$name" "$verdict" "$log"
  fi
done

echo "bench $mode: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
