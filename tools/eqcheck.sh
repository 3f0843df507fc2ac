#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
netlist=$2
out=$3
scan=$4
shift 4
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL
# With scan, scan_out carries the chains and is compared in no mode, so it leaves both sides.
libs=()
for lib in $LIBERTY_SS; do
    libs+=(--lib "$lib")
done
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
fi
"$SYNTH_EXE" ref --top "$top" "${libs[@]}" "${remove[@]}" --threads "$TOOL_THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    exit 1
}

# Netlist
if [ "$scan" = scan ]; then
    python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
text, listed = re.subn(r"(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*", r"\1", text, count=1, flags=re.S)
if not listed:
    text, listed = re.subn(r"(module\s+\w+\s*\([^;]*?),\s*scan_out\s*\)", r"\1)", text, count=1, flags=re.S)
if declared != 1 or listed != 1:
    sys.exit("scan_out is not a port of the netlist")
open(sys.argv[2], "w").write(text)
PY
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Hints from synthesis
stages=${SYNTH_STAGES:-build/synth/stages}
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
else
    mkdir "$work/in/stages"
fi

# Job
liberty=$(for lib in $LIBERTY_EQUIV; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$TOOL_THREADS|" \
    tools/eqcheck.yaml > "$work/job.yaml"

# The layout adds taps, which have no function, and scan, which functional mode leaves idle.
if [ "$scan" = scan ]; then
    echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" >> "$work/job.yaml"
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Only exit 0 is a proof. Exit 2 means no answer, and fails as well.
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict:" eqcheck.out || tail -5 eqcheck.out
exit $status
