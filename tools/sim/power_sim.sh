#!/bin/sh
# Gate-level run of the testbench in Verilator with the kit's cell models, writing SAIF to each end of a window
# usage: power_sim.sh NETLIST WORK TEST SEED FROM_NS TO_NS
set -eu

usage="usage: power_sim.sh NETLIST WORK TEST SEED FROM_NS TO_NS"
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:?$usage}")
work=${2:?$usage}
test=${3:?$usage}
seed=${4:?$usage}
from_ns=${5:?$usage}
to_ns=${6:?$usage}

command -v verilator >/dev/null || { echo "power sim: FAIL: verilator not found" >&2; exit 2; }
[ -f "$netlist" ] || { echo "power sim: FAIL: no netlist $netlist" >&2; exit 2; }
[ "$from_ns" -lt "$to_ns" ] || { echo "power sim: FAIL: empty window $from_ns to $to_ns ns" >&2; exit 2; }
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
mkdir -p "$work"
work=$(realpath "$work")

python3 "$root/scripts/power_cell_models.py" "$netlist" "$work/cells.v" --kit "$platform/verilog/stdcell" \
  --sram "$platform/verilog/fakeram_256x128.v" --sram "$root/models/fakeram7_64x256.v" \
  || { echo "power sim: FAIL (cell models)"; exit 1; }

# X assignments take 0, as no random reset is asked for. Names that begin with an underscore are traced too.
verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --prefix Vbench --top-module algedi_sdc_tb --Mdir "$work/obj" -o bench \
  -I"$root/tb" -I"$root/rtl" \
  "$root/tools/sim/power_saif.cpp" "$work/cells.v" \
  "$netlist" "$root/tb/sdc_reference_model.sv" "$root/tb/algedi_sdc_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "power sim: FAIL (build)"; exit 1; }

# The run goes twice, to each end of the window, since the SAIF writer counts from time 0.
for end in from to; do
  [ "$end" = from ] && end_ns=$from_ns || end_ns=$to_ns
  rm -f "$work/activity.$end.saif"
  status=0
  (cd "$root" && "$work/obj/bench" +verilator+seed+"$seed" +test="$test" +seed="$seed" \
    +saif="$work/activity.$end.saif" +saif_to_ns="$end_ns") > "$work/sim_$end.log" 2>&1 || status=$?
  grep -E "^$test:|^power_saif:|^BENCH|FIGURE|checks failed" "$work/sim_$end.log" || true
  [ "$status" -eq 0 ] || { echo "power sim: FAIL (exit $status, see $work/sim_$end.log)"; exit 1; }
  grep -qx "BENCH PASS" "$work/sim_$end.log" || { echo "power sim: FAIL (no pass line in sim_$end.log)"; exit 1; }
done
for end in from to; do grep -v "^power_saif:" "$work/sim_$end.log" > "$work/sim_$end.bench"; done
cmp -s "$work/sim_from.bench" "$work/sim_to.bench" || { echo "power sim: FAIL (the two runs differ)"; exit 1; }

# The window must lie in the phase that the bench times: its FIGURE lines where it prints them, else from
# time 0 to the cycle count of its load phase.
start_ps=0
end_ps=$(sed -n "s/^FIGURE ${test}_end_ns \([0-9.]*\)$/\1/p" "$work/sim_to.log" | awk '{printf "%d", $1 * 1000}')
if [ -n "$end_ps" ]; then
  start_ps=$(sed -n "s/^FIGURE ${test}_start_ns \([0-9.]*\)$/\1/p" "$work/sim_to.log" | awk '{printf "%d", $1 * 1000}')
else
  cycles=$(sed -n "s/^$test: [0-9]* loads, .* \([0-9][0-9]*\) cycles$/\1/p" "$work/sim_to.log" | head -1)
  [ -n "$cycles" ] || { echo "power sim: FAIL (no cycle count of the load phase)"; exit 1; }
  end_ps=$((cycles * 909))
fi
[ $((from_ns * 1000)) -ge "${start_ps:-0}" ] && [ $((to_ns * 1000)) -le "$end_ps" ] \
  || { echo "power sim: FAIL (window $from_ns to $to_ns ns leaves the phase from $start_ps to $end_ps ps)"; exit 1; }
echo "power sim: PASS, window $from_ns to $to_ns ns inside the phase from $start_ps to $end_ps ps"
