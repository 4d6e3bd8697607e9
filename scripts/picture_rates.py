#!/usr/bin/env python3
# Unit intervals of full-size pictures

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("inner", "last row", "last column", "corner")
RUN_SECONDS = 300

UNIT_LINE = re.compile(r"\): unit \((\d+), (\d+)\) (inner|last row|last column|corner), (\d+) cycles$")
FIRST_LINE = re.compile(r"\): unit \((\d+), (\d+)\) first, not counted$")
MATCH_LINE = re.compile(r"pass \S+: all (\d+) output beats match$")
LIMIT_LINE = re.compile(r"(?:more than|within) (\d+) cycles")
STALL_LINE = re.compile(r": (\d+) long stalls, longest (\d+) cycles, alf_sample_ready low for (\d+) cycles$")
STALLED_UNITS_LINE = re.compile(r": (\d+) of (\d+) units stalled in their first window row$")


def bench_period():
    # Run the bench at the first clock's period, as the sign-off command does
    design = json.loads((ROOT / "design.json").read_text())
    return design["clocks"][0]["period_ns"]


def run_bench(bench, cases, out, name, arguments):
    log = out / f"{name}.log"
    command = [str(bench), "+test=picture_rates", f"+cases={cases}"] + arguments
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        status = f"no end after {RUN_SECONDS} s"
    except OSError as error:
        status = f"the bench did not start ({error.strerror})"
    return name, status, log.read_text(errors="replace").splitlines()


def judge(status, lines):
    # Return the reasons for which a run fails, from its exit and its last lines
    reasons = [line.split("BENCH FAIL: ", 1)[1] for line in lines if "BENCH FAIL: " in line]
    if isinstance(status, str):
        reasons.append(status)
    elif status != 0 and not reasons:
        reasons.append(f"exit {status}")
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not reasons and (not bench_lines or bench_lines[-1] != "BENCH PASS"):
        reasons.append("no BENCH PASS line")
    if not any(MATCH_LINE.search(line) for line in lines):
        reasons.append("the output was not checked to its end")
    return reasons


def report_intervals(label, lines, limit):
    # Print the unit grid and the range of each group, and return the count of units read
    units = {}
    for line in lines:
        found = UNIT_LINE.search(line)
        if found:
            column, row, group, interval = found.groups()
            units[int(column), int(row)] = (group, int(interval))
        found = FIRST_LINE.search(line)
        if found:
            units[int(found.group(1)), int(found.group(2))] = ("first", None)
    if not units:
        print(f"  {label}: no unit intervals printed")
        return 0
    across = 1 + max(column for column, _ in units)
    down = 1 + max(row for _, row in units)

    # Print the grid, one unit row a line
    print("  last-beat intervals, unit columns across, unit rows down:")
    print("          " + "".join(f"{column:>7}" for column in range(across)))
    for row in range(down):
        cells = []
        for column in range(across):
            group, interval = units.get((column, row), ("missing", None))
            cells.append(f"{interval:>7}" if interval is not None else f"{'-':>7}")
        print(f"    row {row}" + "".join(cells))

    # Print each group
    for group in GROUPS:
        intervals = [interval for kind, interval in units.values() if kind == group]
        if not intervals:
            continue
        over = sum(1 for interval in intervals if limit is not None and interval > limit)
        extra = f", {over} over {limit}" if over else ""
        count = f"{len(intervals)} unit" + ("s" if len(intervals) > 1 else "")
        print(f"  {group:<12} {count:>8}, {min(intervals)} to {max(intervals)} cycles{extra}")
    return sum(1 for kind, _ in units.values() if kind != "first")


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench's picture_rates test on every case of CASES: each case once for its unit "
                    "intervals, and each case whose name ends in _nonaddb again with long stalls of the output "
                    "link under several seeds. Print every interval and group range, then one PASS or FAIL line.")
    parser.add_argument("--bench", required=True, help="bench built by Verilator")
    parser.add_argument("--cases", required=True, help="folder of cases from model/generate_rate_pictures.py")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    parser.add_argument("--jobs", type=int, default=3, help="bench runs at once")
    parser.add_argument("--limit", type=int, help="cycle limit per unit in place of the bench's own")
    parser.add_argument("--stall-seeds", type=int, default=4, help="stall runs of each case, seeds 1 to N")
    arguments = parser.parse_args()

    cases = Path(arguments.cases).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = sorted(path.name for path in cases.iterdir() if (path / "meta.hex").is_file())
    if not names:
        print(f"rate-pictures: FAIL, no cases in {cases}")
        return 1

    # List the runs
    period = f"+period_ns={bench_period()}"
    runs = []
    for name in names:
        limit = [f"+unit_limit={arguments.limit}"] if arguments.limit is not None else []
        runs.append((name, [f"+rate_case={name}"] + limit + [period]))
    for name in names:
        if name.endswith("_nonaddb"):
            for seed in range(1, arguments.stall_seeds + 1):
                runs.append((f"{name}_stalls_seed{seed}", [f"+rate_case={name}", "+long_stalls", f"+seed={seed}",
                                                           period]))
    print(f"rate-pictures: {len(runs)} bench runs on {len(names)} cases, {arguments.jobs} at a time, "
          f"logs in {out}", flush=True)

    # Run them
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda run: run_bench(arguments.bench, cases, out, *run), runs))

    # Report each run
    failures = []
    for name, status, lines in results:
        reasons = judge(status, lines)
        limits = [int(found.group(1)) for found in map(LIMIT_LINE.search, lines) if found]
        limit = limits[-1] if limits else arguments.limit
        matched = [found.group(1) for found in map(MATCH_LINE.search, lines) if found]
        mode = "MODE.addb clear" if "_nonaddb" in name else "MODE.addb set"
        checked = f"all {matched[-1]} output beats match" if matched else "output not checked to its end"
        print()
        print(f"{name} ({mode}): {checked}")
        if "_stalls_" in name:
            for line in lines:
                for pattern in (STALL_LINE, STALLED_UNITS_LINE):
                    if pattern.search(line):
                        print("  " + line.split(": ", 1)[1])
        else:
            counted = report_intervals(name, lines, limit)
            if counted == 0:
                reasons.append("no unit interval was printed")
        for number, line in enumerate(lines):
            if line.startswith("mismatch at output beat"):
                print("\n".join("  " + text.strip() for text in lines[number:number + 3]))
        for reason in reasons:
            print(f"  FAIL: {reason}")
        if reasons:
            failures.append(name)

    print()
    if failures:
        print(f"rate-pictures: FAIL, {len(failures)} of {len(runs)} runs failed: {', '.join(failures)}")
        return 1
    print(f"rate-pictures: PASS, {len(runs)} of {len(runs)} runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
