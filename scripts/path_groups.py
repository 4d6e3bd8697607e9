#!/usr/bin/env python3
# Violating endpoints grouped by register

import argparse
import collections
import re
import sys


def register(name):
    # Drop the cell suffix, bit indices and pin, keeping array structure
    name = name.split("/")[0]
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "[]", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="output of scripts/violating_paths.tcl")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    rows = []
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_groups: FAIL, line {number} has {len(fields)} fields: {line.strip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path_groups: FAIL, line {number} has no slack: {line.strip()}")
            rows.append((slack, register(fields[1]), register(fields[2])))
    if not rows:
        sys.exit("path_groups: FAIL, no violating endpoint in the file")

    total = sum(slack for slack, _, _ in rows)
    print(f"{len(rows)} violating endpoints, worst {min(r[0] for r in rows):.1f} ps, total {total / 1000:.1f} ns")

    # Group by start and end register
    groups = collections.defaultdict(list)
    for slack, start, end in rows:
        groups[(start, end)].append(slack)
    ranked = sorted(groups.items(), key=lambda item: sum(item[1]))
    print(f"{'endpoints':>9} {'worst ps':>9} {'total ns':>9}  startpoint -> endpoint")
    for (start, end), slacks in ranked[:args.top]:
        print(f"{len(slacks):9d} {min(slacks):9.1f} {sum(slacks) / 1000:9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
