#!/usr/bin/env python3
"""Why a tile's static drop follows its power so little: the worst point against the whole.

For each sign-off run folder given, reads the drop item's instance voltages (ir/NET.voltage.csv)
and the power item's instance table (power/instances.tsv), and prints for each supply net:
the tile's power, the worst drop and its cell, the power-weighted mean drop over all cells, the
power within a radius of the worst point, and the share of that local power drawn by the clock
tree (cells named clkbuf*), which switches on every edge whatever the workload.
"""

import argparse
import csv
import math
import os
import sys


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    return power


def read_voltages(path):
    cells = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            cells.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"]), float(row["Voltage"])))
    return cells


def trace(folder, net, supply, radius, at=None):
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    cells = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"))
    if not cells:
        raise SystemExit(f"{folder}: no cells in {net}.voltage.csv")
    missing = [name for name, *_ in cells if name not in power]
    if missing:
        raise SystemExit(f"{folder}: {len(missing)} cells of {net}.voltage.csv not in the power "
                         f"table, such as {missing[0]}")
    drop = {name: (supply - volts if net == "VDD" else volts) for name, _, _, volts in cells}
    worst_name, wx, wy, _ = max(cells, key=lambda cell: drop[cell[0]])
    total = sum(power.values())
    weighted = sum(power[name] * drop[name] for name, *_ in cells) / total
    local = clock = 0.0
    for name, x, y, _ in cells:
        if math.hypot(x - wx, y - wy) <= radius:
            local += power[name]
            if name.startswith("clkbuf"):
                clock += power[name]
    return {
        "at_mv": drop[at] * 1e3 if at in drop else None,
        "power_mw": total * 1e3,
        "worst_mv": drop[worst_name] * 1e3,
        "worst_cell": worst_name,
        "where": (wx, wy),
        "mean_mv": weighted * 1e3,
        "local_mw": local * 1e3,
        "clock_share": clock / local if local else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER",
                        help="a label and a sign-off run folder with ir/ and power/")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts (TT)")
    parser.add_argument("--radius", type=float, default=5.0, help="radius around the worst point, um")
    args = parser.parse_args()

    header = (f"{'run':<14} {'net':<4} {'power mW':>9} {'worst mV':>9} {'worst %':>8} "
              f"{'mean mV':>8} {'mW within':>10} {'clock':>6} {'first mV':>9}  worst cell (x, y um)")
    print(f"radius {args.radius} um around the worst point")
    print("first mV: the drop at the first run's worst cell of that net, where the cell exists")
    print(header)
    first = {}
    for run in args.runs:
        if "=" not in run:
            raise SystemExit(f"expected LABEL=FOLDER, not {run}")
        label, folder = run.split("=", 1)
        for net in ("VDD", "VSS"):
            row = trace(folder, net, args.supply, args.radius, first.get(net))
            first.setdefault(net, row["worst_cell"])
            at = "-" if row["at_mv"] is None else f"{row['at_mv']:.3f}"
            print(f"{label:<14} {net:<4} {row['power_mw']:9.3f} {row['worst_mv']:9.3f} "
                  f"{100 * row['worst_mv'] / 1e3 / args.supply:8.4f} {row['mean_mv']:8.3f} "
                  f"{row['local_mw']:10.4f} {100 * row['clock_share']:5.1f}% {at:>9}  {row['worst_cell']} "
                  f"({row['where'][0]:.2f}, {row['where'][1]:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
