#!/bin/sh
# Four-state reset check of algedi_sdc in Poppy: no control output is unknown once reset has acted.
# Exits non-zero when Poppy is missing, the bench does not build, or any check fails.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
mkdir -p "$work"
cd "$root"

command -v poppy >/dev/null || { echo "xcheck: poppy not found" >&2; exit 2; }
[ -f "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v" ] || { echo "xcheck: kit SRAM model missing" >&2; exit 2; }

{
  ls rtl/*.sv models/*.v
  echo "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
  echo tb/algedi_sdc_xcheck_tb.sv
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top algedi_sdc_xcheck_tb -nospecify --timescale 1ns/1ps --seed 1 \
  > "$work/xcheck.log" 2>&1 || status=$?
cat "$work/xcheck.log"

[ "$status" -eq 0 ] || { echo "xcheck: FAIL (exit $status)"; exit 1; }
grep -qx "BENCH PASS" "$work/xcheck.log" || { echo "xcheck: FAIL (no pass line)"; exit 1; }
echo "xcheck: PASS"
