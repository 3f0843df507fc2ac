#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan connection cut, as a bad input for the scan flush."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import NetlistError, read_netlist, trace_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=400, help="flop of the chain whose scan input is cut")
    parser.add_argument("--chains-out", help="write the uncut chains' lengths and inversions here")
    arguments = parser.parse_args()

    try:
        chains = trace_chains(*read_netlist(arguments.netlist))
    except NetlistError as error:
        print(f"cut: the netlist does not trace: {error}", file=sys.stderr)
        return 1
    flop = chains[arguments.chain][2][arguments.position]
    if arguments.chains_out:
        with open(arguments.chains_out, "w") as stream:
            for index, (length, inversions, _) in enumerate(chains):
                stream.write(f"{index} {length} {inversions}\n")

    # The scan input moves to a new net that nothing drives.
    text = Path(arguments.netlist).read_text()
    start = text.index(f"{flop} ")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(scan_cut)", text[start:end])
    if count != 1:
        print(f"cut: {flop} has {count} scan inputs", file=sys.stderr)
        return 1
    text = text[:start] + instance + text[end:]
    text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_cut;\1", text, count=1)
    Path(arguments.output).write_text(text)
    print(f"cut: chain {arguments.chain}, scan input of flop {arguments.position} ({flop})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
