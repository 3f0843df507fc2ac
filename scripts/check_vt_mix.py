#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLD_OF_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
MACRO = re.compile(r"^fake(ram|regfile)")
# Taps, fill and decap hold no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def cells_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise ValueError("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], flags=re.M)


def cells_of_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in keywords:
            continue
        if not re.match(r"\s*\w+\s+(\\\S+|\w+)\s*\(", statement):
            raise ValueError(f"unparsed statement: {statement.strip()[:100]}")
        cells.append(words[0])
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.design).read_text()
        cells = cells_of_def(text) if re.search(r"^DESIGN\s", text, flags=re.M) else cells_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"Vt mix: FAIL: the check could not run: {error}")
        return 1

    counts = Counter()
    unknown = Counter()
    for cell in cells:
        if MACRO.match(cell):
            counts["macro"] += 1
            continue
        if PHYSICAL.match(cell):
            counts["physical"] += 1
            continue
        suffix = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if suffix and suffix[1] in THRESHOLD_OF_SUFFIX:
            counts[THRESHOLD_OF_SUFFIX[suffix[1]]] += 1
        else:
            unknown[cell] += 1
    if unknown:
        print(f"Vt mix: FAIL: the check could not run: cells of no known threshold voltage: {', '.join(sorted(unknown))}")
        return 1
    standard = sum(counts[threshold] for threshold in THRESHOLD_OF_SUFFIX.values())
    if standard == 0:
        print("Vt mix: FAIL: the check could not run: no standard cells")
        return 1

    for threshold in THRESHOLD_OF_SUFFIX.values():
        if counts[threshold]:
            print(f"{threshold:5} {counts[threshold]:7d}  {100 * counts[threshold] / standard:5.1f}%")
    print(f"left out: {counts['macro']} macros, {counts['physical']} tap, fill and decap cells")
    share = 100 * counts["SLVT"] / standard
    passed = share <= arguments.limit
    print(f"Vt mix: {'PASS' if passed else 'FAIL'}: SLVT {share:.1f}% of {standard} standard cells, limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
