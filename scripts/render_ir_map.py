#!/usr/bin/env python3
"""PNG map of the static drop on one supply rail, from a sign-off voltage file (ir/NET.voltage.csv)."""

import argparse
import csv
import sys
from pathlib import Path

REQUIRED = ("X location", "Y location", "Voltage")


def read_voltages(path):
    """(x, y, volts, instance) for each node, in um and V."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        if reader.fieldnames is None or not set(REQUIRED) <= {name.strip() for name in reader.fieldnames}:
            raise ValueError(f"{path} has no columns {', '.join(REQUIRED)}: {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            row = {key.strip(): (value or "").strip() for key, value in row.items() if key is not None}
            if None in row.values() or any(not row.get(name) for name in REQUIRED):
                raise ValueError(f"{path} line {number} is incomplete")
            x, y, volts = (float(row[name]) for name in REQUIRED)
            if volts != volts:
                raise ValueError(f"{path} line {number} has no voltage")
            rows.append((x, y, volts, row.get("Instance", "").replace("\\", "")))
    if not rows:
        raise ValueError(f"{path} holds no nodes")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--net", help="rail name; by default the file's stem")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V, which VDD's drop is taken from")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    arguments = parser.parse_args()

    net = arguments.net or Path(arguments.voltages).name.split(".")[0]
    ground = net.upper() in ("VSS", "GND", "VGND")
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as pyplot
        import numpy

        rows = read_voltages(arguments.voltages)
    except (ImportError, OSError, ValueError) as error:
        print(f"IR map: FAIL: the map could not be drawn: {error}")
        return 1

    x = numpy.array([row[0] for row in rows])
    y = numpy.array([row[1] for row in rows])
    volts = numpy.array([row[2] for row in rows])
    drop = volts if ground else arguments.supply - volts
    drop_mv = 1e3 * drop

    # The worst figure is taken over instance pins where the file names them, as sign-off does.
    pins = numpy.array([bool(row[3]) for row in rows])
    pool = pins if pins.any() else numpy.ones(len(rows), dtype=bool)
    worst = numpy.flatnonzero(pool)[numpy.argmax(drop_mv[pool])]
    worst_mv = drop_mv[worst]
    worst_pct = 100 * worst_mv / (1e3 * arguments.supply)

    # Each map cell shows the worst node inside it.
    columns = max(1, int(numpy.ceil((x.max() - x.min()) / arguments.bin)) + 1)
    lines = max(1, int(numpy.ceil((y.max() - y.min()) / arguments.bin)) + 1)
    grid = numpy.full((lines, columns), numpy.nan)
    column = ((x - x.min()) / arguments.bin).astype(int)
    line = ((y - y.min()) / arguments.bin).astype(int)
    order = numpy.argsort(drop_mv)
    grid[line[order], column[order]] = drop_mv[order]

    figure, axes = pyplot.subplots(figsize=(10, 10 * lines / columns + 1.2), dpi=120)
    extent = (x.min(), x.min() + columns * arguments.bin, y.min(), y.min() + lines * arguments.bin)
    image = axes.imshow(grid, origin="lower", extent=extent, cmap="inferno", interpolation="nearest")
    axes.plot([x[worst]], [y[worst]], marker="x", color="cyan", markersize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{net} static drop: worst {worst_mv:.2f} mV ({worst_pct:.2f}% of {arguments.supply:g} V) "
                   f"at ({x[worst]:.1f}, {y[worst]:.1f}) um")
    figure.colorbar(image, ax=axes, label="drop (mV)", shrink=0.8)
    figure.tight_layout()
    figure.savefig(arguments.output)
    print(f"IR map: {net}: worst {worst_mv:.2f} mV ({worst_pct:.2f}%), {len(rows)} nodes, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
