#!/bin/sh
# Scan shift of a stitched netlist in Poppy: usage scan_flush.sh NETLIST WORK [CHAIN_FILE]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: scan_flush.sh NETLIST WORK [CHAIN_FILE]}
work=${2:?usage: scan_flush.sh NETLIST WORK [CHAIN_FILE]}
chain_file=${3:-}

command -v poppy >/dev/null || { echo "scan flush: FAIL: poppy not found" >&2; exit 2; }
[ -f "$netlist" ] || { echo "scan flush: FAIL: no netlist $netlist" >&2; exit 2; }
sram_model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v"
mkdir -p "$work"

python3 "$root/scripts/scan_flush.py" "$netlist" "$work" ${chain_file:+--chains "$chain_file"} \
  --model "$root/models/ICGx1_ASAP7_75t_L.v" --model "$root/models/fakeram7_64x256.v" --model "$sram_model" \
  || { echo "scan flush: FAIL (trace)"; exit 1; }

status=0
poppy sim -f "$work/files.f" --top scan_flush_tb -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
  > "$work/scan_flush.log" 2>&1 || status=$?
grep -E '^chain [0-9]+:|SCAN FLUSH' "$work/scan_flush.log" || true

[ "$status" -eq 0 ] || { echo "scan flush: FAIL (simulator exit $status, see $work/scan_flush.log)"; exit 1; }
grep -qx "SCAN FLUSH PASS" "$work/scan_flush.log" || { echo "scan flush: FAIL (no pass line)"; exit 1; }
echo "scan flush: PASS"
