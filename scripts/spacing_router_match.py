#!/usr/bin/env python3
"""Match the places of the spacing check against the detailed router's markers.

Reads the report of scripts/check_spacing.py and the router's marker report (detailed_route -output_drc), and for
each listed spacing place says whether a router marker on the same layer lies within --distance um of it. Places
that the router also marks are violations that it knew of and did not resolve; the others are gaps that it did not
see, or whose marker it left out of the report (it writes at most 10,000 markers of a type, and the summary says
which types reached that). Extra places given with --place X,Y,LAYER are matched in the same way. Exits with
status 1 on a missing or unreadable report, never with a partial count.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drt_summary import parse  # noqa: E402

PLACE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+([\d.]+)\s+\d+\s+\d+\s*$")
HEADER = re.compile(r"^(M\d): (\d+) gaps under")
CAP = 10000


def read_places(path):
    places = []
    layer = None
    with open(path) as report:
        for line in report:
            header = HEADER.match(line)
            if header:
                layer = header.group(1)
                continue
            match = PLACE.match(line)
            if match and layer:
                places.append((layer, float(match.group(1)), float(match.group(2)), float(match.group(3))))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spacing", required=True, help="report of scripts/check_spacing.py")
    parser.add_argument("--router", required=True, help="marker report of detailed_route -output_drc")
    parser.add_argument("--distance", type=float, default=0.05, help="um between a place and a router marker")
    parser.add_argument("--place", action="append", default=[], help="X,Y,LAYER of a further place to match")
    args = parser.parse_args()
    try:
        markers = parse(args.router)
        places = read_places(args.spacing)
    except (OSError, ValueError) as error:
        print(f"spacing_router_match: FAIL {error}")
        return 1
    if not markers:
        print(f"spacing_router_match: FAIL no marker in {args.router}")
        return 1
    by_type = collections.Counter(marker["type"] for marker in markers)
    capped = sorted(name for name, count in by_type.items() if count >= CAP)
    grid = collections.defaultdict(list)
    for marker in markers:
        x1, y1, x2, y2 = marker["box"]
        for gx in range(int(x1), int(x2) + 1):
            for gy in range(int(y1), int(y2) + 1):
                grid[(marker["layer"], gx, gy)].append(marker)

    def near(layer, x, y):
        found = []
        for gx in range(int(x) - 1, int(x) + 2):
            for gy in range(int(y) - 1, int(y) + 2):
                for marker in grid.get((layer, gx, gy), []):
                    x1, y1, x2, y2 = marker["box"]
                    dx = max(x1 - x, 0.0, x - x2)
                    dy = max(y1 - y, 0.0, y - y2)
                    if (dx * dx + dy * dy) ** 0.5 <= args.distance:
                        found.append(marker["type"])
        return found

    extra = []
    for text in args.place:
        x, y, layer = text.split(",")
        extra.append((layer, float(x), float(y), None))
    counts = collections.Counter()
    for layer, x, y, gap in places:
        counts[(layer, bool(near(layer, x, y)))] += 1
    print(f"router markers read: {len(markers)}; types at the report's cap of {CAP}: {', '.join(capped) or 'none'}")
    print("layer  places  router_marked  not_marked")
    for layer in sorted({place[0] for place in places}):
        print(f"{layer:5}  {counts[(layer, True)] + counts[(layer, False)]:6}  {counts[(layer, True)]:13}  "
              f"{counts[(layer, False)]:10}")
    for layer, x, y, _ in extra:
        types = near(layer, x, y)
        print(f"place {x:.3f} {y:.3f} {layer}: {'router marked: ' + ', '.join(sorted(set(types))) if types else 'no router marker'}")
    print(f"spacing_router_match: {len(places)} listed places read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
