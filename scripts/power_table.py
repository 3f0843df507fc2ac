#!/usr/bin/env python3
"""Power of a layout by instance role, from a per-instance power table and the roles found on the layout."""

import argparse
import sys
import tomllib
from pathlib import Path

GROUPS = [
    ("sram", "SRAM macros"),
    ("flop", "flops"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock-tree buffers"),
    ("hold_buffer", "hold buffers (hold*)"),
    ("rebuffer", "repair buffers (rebuffer*)"),
    ("repair_other", "other repair cells (load_slew*, remap*)"),
    ("scan_enable", "scan_en tree"),
    ("port_buffer", "port buffers"),
    ("spare", "spare cells"),
    ("logic", "logic"),
    ("fill_tap_decap", "fill, tap, decap"),
]
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
TABLE_HEADER = ["instance", "cell"] + POWER_COLUMNS
ROLES_HEADER = ["instance", "master", "role", "area_um2", "clock", "clock_gate"]


class TableError(Exception):
    pass


def read_tsv(path, header):
    if not path.is_file():
        raise TableError(f"{path} not found")
    rows = {}
    with path.open() as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise TableError(f"{path} line 1: header {first} is not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            if fields[0] in rows:
                raise TableError(f"{path} line {number}: instance {fields[0]} again")
            rows[fields[0]] = (number, fields)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def read_macro_adders(path):
    if path is None:
        return {}
    if not path.is_file():
        raise TableError(f"{path} not found")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    return {master: float(value) for master, value in config.get("power", {}).get("macro_mw", {}).items()}


def group_power(table_path, roles_path):
    table = read_tsv(table_path, TABLE_HEADER)
    roles = read_tsv(roles_path, ROLES_HEADER)

    missing = [name for name in table if name not in roles]
    if missing:
        raise TableError(f"{len(missing)} instances of {table_path} are not in the layout, first {missing[0]}")
    absent = [name for name, (_, fields) in roles.items() if name not in table and fields[2] != "fill_tap_decap"]
    if absent:
        raise TableError(f"{len(absent)} instances of the layout have no power in {table_path}, first {absent[0]}")

    known = {key for key, _ in GROUPS}
    sums = {key: {"count": 0, "area": 0.0, **{column: 0.0 for column in POWER_COLUMNS}} for key in known}
    masters = {}
    for name, (number, fields) in table.items():
        role_fields = roles[name][1]
        if role_fields[1] != fields[1]:
            raise TableError(f"{table_path} line {number}: {name} is {fields[1]} here, {role_fields[1]} in the layout")
        role = role_fields[2]
        if role not in known:
            raise TableError(f"{roles_path} line {roles[name][0]}: unknown role {role}")
        try:
            values = [float(value) for value in fields[2:]]
            area = float(role_fields[3])
        except ValueError:
            raise TableError(f"{table_path} line {number}: cannot read {fields[2:]}") from None
        group = sums[role]
        group["count"] += 1
        group["area"] += area
        for column, value in zip(POWER_COLUMNS, values):
            group[column] += value
        if role == "sram":
            masters[fields[1]] = masters.get(fields[1], 0) + 1
    return sums, masters


def format_rows(sums, masters, adders):
    mw = 1e3
    lines = []
    header = f"{'group':42s} {'cells':>7s} {'area um2':>10s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"
    lines.append(header)
    lines.append("-" * len(header))
    rows = []

    def row(label, group):
        values = [group[column] * mw for column in POWER_COLUMNS]
        lines.append(f"{label:42s} {group['count']:7d} {group['area']:10.1f} " + " ".join(f"{value:9.3f}" for value in values))
        rows.append([label, str(group["count"]), f"{group['area']:.1f}"] + [f"{value:.4f}" for value in values])

    total_cells = {"count": 0, "area": 0.0, **{column: 0.0 for column in POWER_COLUMNS}}
    for key, label in GROUPS:
        row(label, sums[key])
        if key != "sram":
            for field in total_cells:
                total_cells[field] += sums[key][field]
    lines.append("-" * len(header))
    row("standard cells", total_cells)
    row("SRAM macros", sums["sram"])
    everything = {field: total_cells[field] + sums["sram"][field] for field in total_cells}
    row("total", everything)

    adder = sum(adders.get(master, 0.0) * count for master, count in masters.items())
    if adders:
        parts = ", ".join(f"{count} x {adders[master]} mW ({master})" for master, count in sorted(masters.items())
                          if master in adders)
        lines.append(f"SRAM power added by configuration ([power] macro_mw): {parts or 'none'} = {adder:.3f} mW")
        lines.append(f"total with the added SRAM power: {everything['total_w'] * mw + adder:.3f} mW")
        rows.append(["added SRAM power (macro_mw)", "", "", "", "", "", f"{adder:.4f}"])
        rows.append(["total with the added SRAM power", "", "", "", "", "", f"{everything['total_w'] * mw + adder:.4f}"])
    return lines, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path, help="per-instance power: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("roles", type=Path, help="roles from scripts/power_roles.tcl")
    parser.add_argument("--config", type=Path, help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--out", type=Path, help="the table as TSV")
    args = parser.parse_args()

    try:
        sums, masters = group_power(args.instances, args.roles)
        adders = read_macro_adders(args.config)
    except TableError as error:
        print(f"power_table: FAIL: {error}")
        sys.exit(1)

    lines, rows = format_rows(sums, masters, adders)
    print(f"power of {args.instances} by role ({args.roles})")
    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with args.out.open("w") as handle:
            handle.write("group\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for fields in rows:
                handle.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
