#!/usr/bin/env python3
"""Power that the sign-off run counts for each SRAM macro, against the figures for the IR analysis."""

import argparse
import sys
import tomllib
from pathlib import Path

# Least total power of one macro read every cycle, in mW. The IR analysis must not count less; a
# macro whose Liberty alone gives more keeps that higher figure.
EXPECTED = {
    "fakeram_256x128": (3.5, 8),
    "fakeram7_64x256": (2.5, 2),
}
TOLERANCE = 0.01


def macro_adders(config, root):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    adders = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        for name, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            adders[name] = adders.get(name, 0.0) + float(milliwatts)
        include = data.get("include", [])
        for item in [include] if isinstance(include, str) else include:
            pending.append(root / item)
    return adders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", default="signoff/algedi_sdc.toml")
    parser.add_argument("--root", default=".", help="folder that the configuration's paths start from")
    arguments = parser.parse_args()

    try:
        adders = macro_adders(arguments.config, Path(arguments.root))
        lines = Path(arguments.instances).read_text().splitlines()
        header = lines[0].split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"the header is not that of the sign-off power table: {lines[0]}")
        total_column = header.index("total_w")
        macros = []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise ValueError(f"line {number} has {len(fields)} fields, not {len(header)}")
            watts = float(fields[total_column])
            if fields[1] in EXPECTED:
                macros.append((fields[0], fields[1], watts * 1e3))
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"macro power: FAIL: the check could not run: {error}")
        return 1

    failures = 0
    for cell, (expected, count) in EXPECTED.items():
        found = [macro for macro in macros if macro[1] == cell]
        adder = adders.get(cell, 0.0)
        if len(found) != count:
            print(f"FAIL: {len(found)} instances of {cell}, not {count}")
            failures += 1
        for name, _, liberty_mw in found:
            total = liberty_mw + adder
            state = "ok"
            if total < (1 - TOLERANCE) * expected:
                state = "FAIL"
                failures += 1
            print(f"{state:4} {name}: {liberty_mw:.4f} mW from Liberty + {adder:.4f} mW added = {total:.4f} mW, at least {expected} mW")
    print(f"macro power: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
