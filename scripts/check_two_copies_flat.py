#!/usr/bin/env python3
"""The flat timing of the two-copy top against its timing from the models."""

import argparse
import csv
import sys
from pathlib import Path

# The model top's figures are written to 0.1 ps.
ROUNDING = 0.05
# The copies are the same netlist with the same parasitics and drivers.
COPY_TOLERANCE = 0.01


def read(path, key_fields):
    if not Path(path).is_file():
        raise SystemExit(f"two copies flat: FAIL: no file {path}")
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = tuple(row[field] for field in key_fields)
            if key in rows:
                raise SystemExit(f"two copies flat: FAIL: {path} repeats {' '.join(key)}")
            rows[key] = row
    if not rows:
        raise SystemExit(f"two copies flat: FAIL: {path} holds no row")
    return rows


def number(rows, key, path):
    if key not in rows:
        raise SystemExit(f"two copies flat: FAIL: {path} has no row {' '.join(key)}")
    try:
        return float(rows[key]["slack"])
    except ValueError:
        raise SystemExit(f"two copies flat: FAIL: {path} row {' '.join(key)} has no slack")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, action="append", help="flat timing table of one mode and corner")
    parser.add_argument("--model", required=True, action="append", help="model timing table of the same")
    args = parser.parse_args()
    if len(args.flat) != len(args.model):
        raise SystemExit("two copies flat: FAIL: give one model table for each flat table")

    misses = []
    for flat_path, model_path in zip(args.flat, args.model):
        flat = read(flat_path, ("mode", "corner", "check", "scope"))
        model = read(model_path, ("mode", "corner", "check"))
        modes = {key[:2] for key in flat} | {key[:2] for key in model}
        if len(modes) != 1:
            raise SystemExit(f"two copies flat: FAIL: {flat_path} and {model_path} hold {len(modes)} modes and corners")
        mode, corner = modes.pop()
        where = f"{mode} {corner}"

        unconstrained = flat.get((mode, corner, "unconstrained", "all"))
        if unconstrained is None:
            raise SystemExit(f"two copies flat: FAIL: {flat_path} has no unconstrained row")
        if unconstrained["slack"] != "0":
            misses.append(f"{where}: {unconstrained['slack']} unconstrained endpoints")

        for check in ("setup", "hold"):
            figures = {scope: number(flat, (mode, corner, check, scope), flat_path)
                       for scope in ("inside a", "inside b", "inputs", "outputs", "link", "top")}
            for scope, slack in figures.items():
                if slack < 0:
                    misses.append(f"{where} {check} {scope}: {slack:.2f} ps")
            if abs(figures["inside a"] - figures["inside b"]) > COPY_TOLERANCE:
                misses.append(f"{where} {check}: copy a reads {figures['inside a']:.2f} ps inside, "
                              f"copy b {figures['inside b']:.2f} ps")

            # The models must be no more optimistic at the top than the netlists.
            ports = min(figures["inputs"], figures["outputs"], figures["link"])
            model_top = number(model, (mode, corner, check), model_path)
            model_link = number(model, (mode, corner, f"link {check}"), model_path)
            for name, flat_slack, model_slack in (("ports", ports, model_top), ("link", figures["link"], model_link)):
                state = "ok"
                if flat_slack < model_slack - ROUNDING:
                    state = "optimistic model"
                    misses.append(f"{where} {check} {name}: flat {flat_slack:.2f} ps, models {model_slack:.1f} ps")
                print(f"{where} {check} {name}: flat {flat_slack:.2f} ps, models {model_slack:.1f} ps, {state}")
            print(f"{where} {check} inside: {figures['inside a']:.2f} ps, top {figures['top']:.2f} ps")

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"two copies flat: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"two copies flat: pass, {len(args.flat)} modes and corners")


if __name__ == "__main__":
    main()
