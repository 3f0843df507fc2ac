#!/usr/bin/env python3
"""The kit's behavioural cell models under the threshold suffixes of a netlist, and the SRAM models, for a
gate-level run whose flops and SRAMs update 1 ps after their clock."""

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^(module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*).*?^end\1\b", re.M | re.S)
KIT_SUFFIX = "_ASAP7_75t_R"
FLOP = re.compile(r"^\s*altos_dff\w*\s*\(", re.M)
OUTPUT_GATE = re.compile(r"^(\s*)(buf|not)(\s*\(\s*)(\w+)(\s*,)", re.M)
SRAM_READ = re.compile(r"\b(rd_out\s*<=)\s*")
SRAM_WRITE = re.compile(r"(mem\[addr_in\]\s*<=\s*\(wd_in\))\s*\|\s*\(mem\[addr_in\]\)")


def fail(message):
    print(f"power_cell_models: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def delay_flop_outputs(source):
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", source, re.M):
        outputs.update(name.strip() for name in declaration.split(","))

    def delayed(match):
        if match.group(4) not in outputs:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)} #(0.001){match.group(3)}{match.group(4)}{match.group(5)}"

    return OUTPUT_GATE.sub(delayed, source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--kit", type=Path, required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--sram", type=Path, action="append", default=[], help="an SRAM model with an rd_out register")
    args = parser.parse_args()

    for path in [args.netlist, args.kit] + args.sram:
        if not path.exists():
            fail(f"{path} not found")

    text = args.netlist.read_text()
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", text, re.M))
    if not used:
        fail(f"no kit cell in {args.netlist}")

    # The kit ships one threshold (RVT), and its files repeat the same primitives.
    modules = {}
    primitives = {}
    for path in sorted(args.kit.glob("asap7sc7p5t_*.v")) + [args.kit / "empty.v"]:
        if not path.exists():
            fail(f"{path} not found")
        for match in BLOCK.finditer(path.read_text()):
            target = modules if match.group(1) == "module" else primitives
            target.setdefault(match.group(2), match.group(0))

    # With zero-delay cells a flop or SRAM whose clock settles a few steps down the tree would take the new
    # value of one upstream, so each of their outputs follows the clock by 1 ps.
    blocks = list(primitives.values())
    missing = []
    flops = 0
    for cell in sorted(used):
        stem = cell.rpartition("_ASAP7_75t_")[0]
        source = modules.get(stem + KIT_SUFFIX)
        if source is None:
            missing.append(cell)
            continue
        if FLOP.search(source):
            source = delay_flop_outputs(source)
            flops += 1
        blocks.append(re.sub(r"\b" + re.escape(stem + KIT_SUFFIX) + r"\b", cell, source))
    if missing:
        fail(f"no kit model for {len(missing)} cells, first {missing[0]}")

    # The kit's SRAM models as installed OR the write data into the old word. The macro writes the word as
    # given, as its Liberty and sign-off's own model have it, so the OR is taken out.
    fixed = 0
    for path in args.sram:
        source, count = SRAM_READ.subn(r"\1 #(0.001) ", path.read_text())
        if count == 0:
            fail(f"no rd_out register in {path}")
        source, writes = SRAM_WRITE.subn(r"\1", source)
        fixed += writes
        blocks.append(source)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(blocks) + "\n")
    print(f"power_cell_models: {len(used)} cells ({flops} flops delayed), {len(args.sram)} SRAM models "
          f"({fixed} OR-writes taken out), "
          f"{len(primitives)} primitives, to {args.output}")


if __name__ == "__main__":
    main()
