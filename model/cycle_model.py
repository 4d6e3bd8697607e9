#!/usr/bin/env python3
# Unit schedule and port occupancy estimate

import argparse
import sys
from collections import defaultdict

from coding_tree import BLOCK_SIZE, UNIT_SIZE, leaves_in_decoding_order
from block_stream import WINDOW_BEATS
from generate_cases import CASES
from picture_model import BlockMap, htdf_selected

BEATS_PER_BLOCK = 3
READ_LATENCY = 2
FILTER_CYCLES = 2
LIMIT_CYCLES_PER_UNIT = 1000


def htdf_cycles_per_block(lanes):
    return -(-25 // lanes)


class Ports:
    # One access per macro and cycle; every macro of the block is single-port
    def __init__(self):
        self.busy = defaultdict(set)
        self.count = defaultdict(int)

    def reserve(self, macro, earliest):
        cycle = earliest
        while cycle in self.busy[macro]:
            cycle += 1
        self.busy[macro].add(cycle)
        self.count[macro] += 1
        return cycle

    def claim(self, macro, cycle):
        assert cycle not in self.busy[macro], f"{macro} double-booked at {cycle}"
        self.busy[macro].add(cycle)
        self.count[macro] += 1


def luma_pair(block_column):
    return f"luma_lb{(block_column >> 1) >> 8}"


def chroma_pair(block_column):
    return f"chroma_lb{(block_column >> 2) >> 8}"


def edge_macro(block_column):
    return f"edge_lb{(block_column >> 2) >> 8}"


def unit_blocks(tree):
    blocks = []
    for unit in leaves_in_decoding_order(tree):
        for y in range(unit.y, unit.y + unit.height, BLOCK_SIZE):
            for x in range(unit.x, unit.x + unit.width, BLOCK_SIZE):
                blocks.append((unit, x, y))
    return blocks


def phase_a(picture, tree, unit_column, unit_row, lanes):
    ports = Ports()
    bank = "bank"
    compute_cycles = htdf_cycles_per_block(lanes)

    # Fill: one wide and one narrow write after the third beat of each block
    written = {}
    blocks = unit_blocks(tree)
    for index, (unit, x, y) in enumerate(blocks):
        cycle = BEATS_PER_BLOCK * index + BEATS_PER_BLOCK - 1
        ports.claim(f"{bank}.wide", cycle)
        ports.claim(f"{bank}.narrow", cycle)
        written[(x, y)] = cycle
    fill_end = BEATS_PER_BLOCK * len(blocks)

    # Top ring: luma row 63 of the unit above, columns 64n-1 to 64n+64
    if unit_row > 0:
        first = unit_column * 16
        last = min(unit_column * 16 + 16, (picture.width - 1) // BLOCK_SIZE)
        for word in range(first >> 1, (last >> 1) + 1):
            ports.reserve(luma_pair(2 * word), 0)

    # HTDF engine, in decoding order, a block row once the next row of its unit is written
    lane_free = 0
    last_issue = 0
    htdf_end = 0
    for unit in leaves_in_decoding_order(tree):
        selected, _ = htdf_selected(picture, unit)
        rows = list(range(unit.y, unit.y + unit.height, BLOCK_SIZE))
        unit_done = max(written[(x, y)] for _, x, y in blocks if unit.contains(x, y))
        for row_index, y in enumerate(rows):
            if row_index + 1 < len(rows):
                next_row = rows[row_index + 1]
                ready = max(written[(x, next_row)] for x in range(unit.x, unit.x + unit.width, BLOCK_SIZE))
            else:
                ready = unit_done
            for x in range(unit.x, unit.x + unit.width, BLOCK_SIZE):
                earliest = (max(ready, written[(x, y)]) if selected else written[(x, y)]) + 1
                read = ports.reserve(f"{bank}.wide", max(earliest, last_issue + 1))
                last_issue = read
                if not selected:
                    htdf_end = max(htdf_end, read + 1)
                    continue
                if row_index + 1 < len(rows):
                    ports.reserve(f"{bank}.narrow", earliest)
                start = max(read + READ_LATENCY, lane_free)
                lane_free = start + compute_cycles
                write = ports.reserve(f"{bank}.wide", lane_free)
                htdf_end = max(htdf_end, write + 1)
    cycles = max(fill_end, htdf_end)
    return cycles, ports.count, {"fill_end": fill_end, "htdf_end": htdf_end}


def window_counts(picture, unit_column, unit_row):
    clipped_width = min(UNIT_SIZE, picture.width - unit_column * UNIT_SIZE)
    clipped_height = min(UNIT_SIZE, picture.height - unit_row * UNIT_SIZE)
    columns = clipped_width // 8 + 1 if unit_column == picture.units_wide() - 1 else 8
    rows = clipped_height // 8 + 1 if unit_row == picture.units_high() - 1 else 8
    return columns, rows, clipped_width // BLOCK_SIZE, clipped_height // BLOCK_SIZE


def phase_b(picture, unit_column, unit_row):
    ports = Ports()
    bank = "bank"
    columns, rows, blocks_wide, blocks_high = window_counts(picture, unit_column, unit_row)
    last_column = unit_column == picture.units_wide() - 1
    last_row = unit_row == picture.units_high() - 1
    margin = UNIT_SIZE // BLOCK_SIZE * unit_column

    drain_end = 0
    issue = 0
    for j in range(rows):
        for i in range(columns):
            # Gather the four blocks of the window
            ready = issue
            for bx in (2 * i - 1, 2 * i):
                for by in (2 * j - 1, 2 * j):
                    if 0 <= bx < blocks_wide and 0 <= by < blocks_high:
                        wide = ports.reserve(f"{bank}.wide", issue)
                        ports.reserve(f"{bank}.narrow", wide)
                        issue = wide + 1
                        ready = max(ready, wide + READ_LATENCY)
            if j == 0 and unit_row > 0 and 2 * i < blocks_wide + 1:
                ready = max(ready, ports.reserve(luma_pair(margin + 2 * i), issue) + READ_LATENCY)
                if i % 2 == 0:
                    ports.reserve(chroma_pair(margin + 2 * i), issue)
                    ports.reserve(edge_macro(margin + 2 * i), issue)
            if i == 0 and unit_column > 0 and 2 * j < blocks_high + 1:
                ready = max(ready, ports.reserve("luma_lb3", issue) + READ_LATENCY)
                if j % 2 == 0:
                    ports.reserve("chroma_lb1", issue)
                    ports.reserve("edge_lb1", issue)

            # Filter both edges, then drain twelve beats
            filtered = ready + FILTER_CYCLES
            drain_start = max(filtered, drain_end)
            drain_end = drain_start + WINDOW_BEATS
            issue = max(issue, drain_start)

    # Row 15 to the line buffers and column 15 to the margin store, in free slots
    if not last_row:
        for bx in range(blocks_wide):
            ports.reserve(f"{bank}.wide", 0)
            ports.reserve(f"{bank}.narrow", 0)
        for word in range(0, blocks_wide, 2):
            ports.reserve(luma_pair(margin + word), 0)
        for word in range(0, blocks_wide, 4):
            ports.reserve(chroma_pair(margin + word), 0)
            ports.reserve(edge_macro(margin + word), 0)
    if not last_column:
        for by in range(blocks_high - (0 if last_row else 1)):
            ports.reserve(f"{bank}.wide", 0)
            ports.reserve(f"{bank}.narrow", 0)
        for word in range(0, blocks_high, 2):
            ports.reserve("luma_lb3", 0)
        for word in range(0, blocks_high, 4):
            ports.reserve("chroma_lb1", 0)
            ports.reserve("edge_lb1", 0)
    return drain_end, ports.count, {"windows": columns * rows}


def schedule(picture, lanes):
    # Check that the trees cover the picture
    BlockMap(picture)
    units = []
    for index, tree in enumerate(picture.trees):
        unit_column = index % picture.units_wide()
        unit_row = index // picture.units_wide()
        a_cycles, a_ports, a_detail = phase_a(picture, tree, unit_column, unit_row, lanes)
        b_cycles, b_ports, b_detail = phase_b(picture, unit_column, unit_row)
        units.append({"column": unit_column, "row": unit_row, "bank": index % 2,
                      "a_cycles": a_cycles, "b_cycles": b_cycles, "a_ports": a_ports,
                      "b_ports": b_ports, **a_detail, **b_detail})

    # Bank rules: A(k) after A(k-1) and B(k-2); B(k) after A(k) and B(k-1)
    for index, unit in enumerate(units):
        start = 0
        if index >= 1:
            start = units[index - 1]["a_end"]
        if index >= 2:
            start = max(start, units[index - 2]["b_end"])
        if picture.units_wide() == 1 and index >= 1:
            start = max(start, units[index - 1]["b_end"])
        unit["a_start"] = start
        unit["a_end"] = start + unit["a_cycles"]
        b_start = unit["a_end"]
        if index >= 1:
            b_start = max(b_start, units[index - 1]["b_end"])
        unit["b_start"] = b_start
        unit["b_end"] = b_start + unit["b_cycles"]
    return units


def print_case(name, picture, lanes):
    units = schedule(picture, lanes)
    print(f"\n{name}: {picture.width}x{picture.height}, HTDF_LANES {lanes}, "
          f"{htdf_cycles_per_block(lanes)} cycles per HTDF block")
    print(f"{'unit':>6} {'bank':>4} {'A start':>8} {'A cyc':>6} {'fill':>5} {'htdf':>5} "
          f"{'B start':>8} {'B cyc':>6} {'win':>4} {'B end':>7} {'interval':>8}")
    previous_end = None
    intervals = []
    for unit in units:
        interval = "" if previous_end is None else unit["b_end"] - previous_end
        if previous_end is not None:
            intervals.append(interval)
        previous_end = unit["b_end"]
        print(f"{unit['column']:>3},{unit['row']:<2} {unit['bank']:>4} {unit['a_start']:>8} "
              f"{unit['a_cycles']:>6} {unit['fill_end']:>5} {unit['htdf_end']:>5} "
              f"{unit['b_start']:>8} {unit['b_cycles']:>6} {unit['windows']:>4} "
              f"{unit['b_end']:>7} {interval:>8}")

    # Port occupancy, accesses per cycle of the phase, worst unit
    macros = sorted({macro for unit in units for phase in ("a_ports", "b_ports")
                     for macro in unit[phase]})
    print(f"\n{'macro':>14} {'A acc':>6} {'A occ':>6} {'B acc':>6} {'B occ':>6}   (worst unit)")
    for macro in macros:
        worst_a = max(units, key=lambda unit: unit["a_ports"].get(macro, 0) / unit["a_cycles"])
        worst_b = max(units, key=lambda unit: unit["b_ports"].get(macro, 0) / unit["b_cycles"])
        a_count = worst_a["a_ports"].get(macro, 0)
        b_count = worst_b["b_ports"].get(macro, 0)
        label = macro if not macro.startswith("bank") else macro.replace("bank", "bank k%2")
        print(f"{label:>14} {a_count:>6} {a_count / worst_a['a_cycles']:>6.2f} "
              f"{b_count:>6} {b_count / worst_b['b_cycles']:>6.2f}")

    # Interior units set the rate of a full-size picture; edge units carry extra windows
    interior = [max(unit["a_cycles"], unit["b_cycles"]) for unit in units
                if unit["column"] < picture.units_wide() - 1 and unit["row"] < picture.units_high() - 1]
    average = sum(intervals) / len(intervals) if intervals else units[0]["b_end"]
    if interior:
        print(f"\ninterior unit interval {max(interior)} cycles (limit {LIMIT_CYCLES_PER_UNIT})")
    print(f"average interval in this picture {average:.0f} cycles, first unit in to last unit out "
          f"{units[-1]['b_end']} cycles for {len(units)} units")
    return max(interior + [average])


def main():
    parser = argparse.ArgumentParser(
        description="Estimate phase lengths, the unit interval and the port occupancy of every "
                    "macro for bench cases, following the fill, HTDF and window schedule of the "
                    "block. Links are taken as never stalling and frontier registers as always "
                    "hitting, so the figures are an estimate, not a measurement.")
    parser.add_argument("cases", nargs="*", default=["workload", "bigcu"], metavar="NAME",
                        help="cases to schedule (default: workload bigcu)")
    parser.add_argument("--lanes", type=int, default=9, help="HTDF_LANES, 6 to 12 (default 9)")
    arguments = parser.parse_args()
    if not 6 <= arguments.lanes <= 12:
        parser.error("HTDF_LANES must be 6 to 12")

    print("Estimate only: single-port macros, one access per cycle, fill writes first.")
    worst = 0
    for name in arguments.cases:
        for picture in CASES[name]():
            worst = max(worst, print_case(name, picture, arguments.lanes))
    return 0 if worst <= LIMIT_CYCLES_PER_UNIT else 1


if __name__ == "__main__":
    sys.exit(main())
