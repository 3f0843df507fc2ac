#!/usr/bin/env python3
"""Clock edges that find a register's data unchanged, by register group, from annotated activity."""

import argparse
import re
import sys
from pathlib import Path

FLOPS_HEADER = ["instance", "clock_pin", "output_pin", "clock_origin", "output_origin", "internal_w",
                "clock_only_internal_w", "clock_pin_pf", "volts"]
ROLES_HEADER = ["instance", "master", "role", "area_um2", "clock", "clock_gate"]


class ReportError(Exception):
    pass


def read_tsv(path, header):
    if not path.is_file():
        raise ReportError(f"{path} not found")
    rows = []
    with path.open() as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise ReportError(f"{path} line 1: header {first} is not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise ReportError(f"{path} has no rows")
    return rows


def register_group(instance):
    """u_return_path_2.wave_count[12][3]$_SDFFE_PP0P_ gives u_return_path_N.wave_count."""
    name = instance.split("$", 1)[0]
    name = re.sub(r"^spare_[0-9]+_", "spare_N_", name)
    name = re.sub(r"(\[[0-9]+\])+$", "", name)
    name = re.sub(r"\[[0-9]+\]", "[N]", name)
    return re.sub(r"_[0-9]+(?=\.)", "_N", name)


def read_activity(path):
    """Toggles per ns of every pin, from scripts/power_saif.py."""
    if not path.is_file():
        raise ReportError(f"{path} not found")
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                activity[fields[0]] = float(fields[1])
                float(fields[2])
            except (IndexError, ValueError):
                raise ReportError(f"{path} line {number}: cannot read '{line.strip()}'") from None
    return activity


def collect(flops_path, activity_path, roles_path):
    roles = {fields["instance"]: fields for _, fields in read_tsv(roles_path, ROLES_HEADER)}
    activity = read_activity(activity_path)
    groups = {}
    for number, fields in read_tsv(flops_path, FLOPS_HEADER):
        name = fields["instance"]
        role = roles.get(name)
        if role is None:
            raise ReportError(f"{flops_path} line {number}: {name} is not in the layout")
        if role["role"] == "sram":
            continue
        if role["role"] not in ("flop", "spare"):
            raise ReportError(f"{flops_path} line {number}: {name} is {role['role']} in the layout, not a flop")
        for origin in ("clock_origin", "output_origin"):
            if fields[origin] != "user":
                raise ReportError(f"{flops_path} line {number}: {name} has {origin} {fields[origin]}, not the simulation's")
        clock_pin = f"{name}/{fields['clock_pin']}"
        output_pin = f"{name}/{fields['output_pin']}"
        for pin in (clock_pin, output_pin):
            if pin not in activity:
                raise ReportError(f"{activity_path} has no activity of {pin}")
        try:
            clock = activity[clock_pin] * 1e9
            output = activity[output_pin] * 1e9
            clock_only = float(fields["clock_only_internal_w"])
            load = float(fields["clock_pin_pf"]) * 1e-12
            volts = float(fields["volts"])
            internal = float(fields["internal_w"])
        except ValueError:
            raise ReportError(f"{flops_path} line {number}: cannot read the figures of {name}") from None

        # Each rising edge at the pin counts once; each change of data toggles the output once.
        edges = clock / 2.0
        idle = max(edges - output, 0.0)
        energy = clock_only / edges if edges > 0 else 0.0
        key = (register_group(name), role["clock"], "gated" if role["clock_gate"] else "ungated")
        group = groups.setdefault(key, {"flops": 0, "edges": 0.0, "changes": 0.0, "idle": 0.0, "idle_w": 0.0,
                                        "internal_w": 0.0, "gates": set()})
        group["flops"] += 1
        group["edges"] += edges
        group["changes"] += min(output, edges)
        group["idle"] += idle
        group["idle_w"] += idle * (energy + load * volts * volts)
        group["internal_w"] += internal
        if role["clock_gate"]:
            group["gates"].add(register_group(role["clock_gate"]))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", type=Path, help="flops.tsv from scripts/power_instances.tcl")
    parser.add_argument("activity", type=Path, help="pin activity from scripts/power_saif.py")
    parser.add_argument("roles", type=Path, help="roles from scripts/power_roles.tcl")
    parser.add_argument("--period-ns", type=float, default=0.909, help="core_clk period")
    parser.add_argument("--top", type=int, default=25, help="groups printed")
    parser.add_argument("--out", type=Path, help="every group as TSV")
    args = parser.parse_args()

    try:
        groups = collect(args.flops, args.activity, args.roles)
    except ReportError as error:
        print(f"power_gating: FAIL: {error}")
        sys.exit(1)

    cycles_per_s = 1e9 / args.period_ns
    ranked = sorted(groups.items(), key=lambda item: item[1]["idle_w"], reverse=True)
    total_idle = sum(group["idle_w"] for _, group in ranked)
    rows = []
    for (name, clock, gating), group in ranked:
        edges = group["edges"] / group["flops"]
        rows.append([
            name, clock, gating, str(group["flops"]),
            f"{edges / cycles_per_s:.3f}",
            f"{group['idle'] / group['edges']:.3f}" if group["edges"] else "-",
            f"{group['idle_w'] * 1e3:.4f}",
            f"{group['internal_w'] * 1e3:.4f}",
            " ".join(sorted(group["gates"])),
        ])

    header = ["group", "clock", "gating", "flops", "edges per core cycle", "held share", "idle-edge mW",
              "flop internal mW", "clock gates"]
    print(f"idle clock edges by register group, ranked by their power ({args.flops})")
    print(f"{'rank':>4s} {header[0]:44s} {header[1]:8s} {header[2]:8s} {header[3]:>6s} {header[4]:>8s} "
          f"{header[5]:>7s} {header[6]:>9s} {header[7]:>9s}")
    for rank, fields in enumerate(rows[:args.top], start=1):
        print(f"{rank:4d} {fields[0]:44s} {fields[1]:8s} {fields[2]:8s} {fields[3]:>6s} {fields[4]:>8s} "
              f"{fields[5]:>7s} {fields[6]:>9s} {fields[7]:>9s}")
    for gating in ("ungated", "gated"):
        chosen = [group for (_, _, kind), group in groups.items() if kind == gating]
        flops = sum(group["flops"] for group in chosen)
        idle = sum(group["idle"] for group in chosen)
        edges = sum(group["edges"] for group in chosen)
        power = sum(group["idle_w"] for group in chosen)
        print(f"{gating}: {len(chosen)} groups, {flops} flops, held share {idle / edges if edges else 0:.3f}, "
              f"idle-edge power {power * 1e3:.3f} mW")
    print(f"all flops: idle-edge power {total_idle * 1e3:.3f} mW")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with args.out.open("w") as handle:
            handle.write("\t".join(header) + "\n")
            for fields in rows:
                handle.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
