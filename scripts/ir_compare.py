#!/usr/bin/env python3
"""Compare static drop estimates of grid variants, in the band between the macro walls and over the walls.

Reads the voltage files that flow/ir.tcl writes (build/flow/reports/ir_VDD.csv: Instance, Terminal, Layer,
X location, Y location, Voltage) and prints, for each, the worst drop (|supply - voltage|, so VSS takes --supply 0) and its place and the mean drop of the cell
pins inside and outside the band. Fails when a file is missing, has no such columns, has a line that cannot be
read or has no pin.

    python3 scripts/ir_compare.py --supply 0.7 --band 86.16 160.08 LABEL=FILE [LABEL=FILE ...]
"""
import argparse
import csv
import statistics
import sys


def read(path, supply):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"ir_compare: FAIL: {error}")
    with handle:
        reader = csv.DictReader(handle)
        need = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not need <= set(reader.fieldnames):
            sys.exit(f"ir_compare: FAIL: {path} has no columns {sorted(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((abs(supply - float(row["Voltage"])), float(row["X location"]), float(row["Y location"])))
            except (TypeError, ValueError):
                sys.exit(f"ir_compare: FAIL: line {number} of {path} cannot be read")
    if not rows:
        sys.exit(f"ir_compare: FAIL: no pin in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"), help="band's y in um")
    parser.add_argument("variants", nargs="+", metavar="LABEL=FILE")
    args = parser.parse_args()
    low, high = args.band
    for variant in args.variants:
        if "=" not in variant:
            sys.exit(f"ir_compare: FAIL: {variant} is not LABEL=FILE")
        label, path = variant.split("=", 1)
        rows = read(path, args.supply)
        band = [r[0] for r in rows if low < r[2] < high]
        walls = [r[0] for r in rows if not low < r[2] < high]
        if not band or not walls:
            sys.exit(f"ir_compare: FAIL: {path} has no pin in the band or none outside it")
        worst = max(rows)
        print(f"{label:12s} worst {worst[0] * 1e3:5.1f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um; "
              f"band mean {statistics.mean(band) * 1e3:5.2f} mV, walls mean {statistics.mean(walls) * 1e3:5.2f} mV "
              f"({len(rows)} pins)")


if __name__ == "__main__":
    main()
