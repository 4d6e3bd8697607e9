#!/usr/bin/env python3
"""Summarize the detailed router's violation report (detailed_route -output_drc).

Counts markers by type, by layer, by whether a supply net is among their sources, and by 20 um square of the
die, and prints the densest squares. It reads every line of the report and exits with status 1 on a line it does
not recognize, on an empty report, or on a missing file, so that a summary is never taken from a partial read.
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s*srcs:(.*)$")
COMMENT = re.compile(r"^\s*comment:.*$")
BBOX = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)\s*$")
SUPPLY = {"VDD", "VSS"}


def parse(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = TYPE.match(text)
            if match:
                current = {"type": match.group(1).strip(), "srcs": [], "line": number}
                continue
            if current is None:
                raise ValueError(f"line {number}: text before the first marker: {text!r}")
            match = SRCS.match(text)
            if match:
                current["srcs"] = match.group(1).split()
                continue
            if COMMENT.match(text):
                continue
            match = BBOX.match(text)
            if match:
                x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
                current.update(box=(x1, y1, x2, y2), layer=match.group(5))
                markers.append(current)
                current = None
                continue
            raise ValueError(f"line {number}: unrecognized line: {text!r}")
    if current is not None:
        raise ValueError(f"line {current['line']}: marker without a bbox line")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=20.0, help="side of the location bins in um")
    parser.add_argument("--top", type=int, default=12, help="number of densest squares to print")
    args = parser.parse_args()
    try:
        markers = parse(args.report)
    except (OSError, ValueError) as error:
        print(f"drt_summary: FAIL: {error}")
        return 1
    if not markers:
        print(f"drt_summary: FAIL: no marker read from {args.report}")
        return 1

    print(f"drt_summary: {len(markers)} markers read from {args.report}")
    by_type = collections.Counter(m["type"] for m in markers)
    by_layer = collections.Counter(m["layer"] for m in markers)
    by_type_layer = collections.Counter((m["type"], m["layer"]) for m in markers)
    supply = [m for m in markers if any(s.split(":", 1)[-1] in SUPPLY for s in m["srcs"])]
    print("by type:")
    for name, count in by_type.most_common():
        print(f"  {name:32s} {count:7d}")
    print("by layer:")
    for name, count in sorted(by_layer.items()):
        print(f"  {name:8s} {count:7d}")
    print("by type and layer (20 largest):")
    for (name, layer), count in by_type_layer.most_common(20):
        print(f"  {name:32s} {layer:6s} {count:7d}")
    supply_layers = collections.Counter(m["layer"] for m in supply)
    print(f"with VDD or VSS among the sources: {len(supply)} ({100.0 * len(supply) / len(markers):.1f}%), by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(supply_layers.items())))
    squares = collections.Counter()
    for m in markers:
        x1, y1, x2, y2 = m["box"]
        squares[(int(((x1 + x2) / 2) // args.square), int(((y1 + y2) / 2) // args.square))] += 1
    print(f"densest {args.square:g} um squares (lower left corner in um, markers):")
    for (i, j), count in squares.most_common(args.top):
        print(f"  ({i * args.square:6.0f}, {j * args.square:6.0f}) {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
