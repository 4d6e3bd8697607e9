#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys
from pathlib import Path

from reset_sim import (CheckError, KIT_CELLS, KIT_FILES, ROOT, SIMULATOR, SRAM_MODELS, require, run_tool,
                       write_cell_library)

TESTBENCH = ROOT / "tb/netlist/scan_tb.sv"
CHAIN_PORTS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    # Compare names without escapes, because Verilog escapes a whole name and the database escapes each bracket
    return name.strip().replace("\\", "")


def read_chain_report(path):
    """Return {index: (length, clock, [flop names from scan_in to scan_out])}."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain\s+(\d+)\s+length\s+(\d+)\s+clock\s+(\S+)", line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (int(match.group(2)), match.group(3), [])
        elif current is None:
            raise CheckError(f"{path}:{number}: flop name before the first chain line")
        else:
            chains[current][2].append(plain(line.split()[0]))
    for index, (length, clock, flops) in chains.items():
        if len(flops) != length:
            raise CheckError(f"chain {index} reports length {length} but lists {len(flops)} flops")
    return chains


def read_connections(text):
    """Return the cells by instance name and the driver of every net."""
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text, re.M):
        drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
    return cells, drivers


def trace_back(net, cells, drivers, stop):
    """Walk back from a net through buffers and inverters to a scan flop or to the stop net."""
    inversions = 0
    while True:
        if net == stop:
            return "port", stop, inversions
        driver = drivers.get(net)
        if driver is None:
            return "undriven", net, inversions
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        master, pins = cells[driver]
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        elif SCAN_FLOP.match(master) and pins.get("QN") == net:
            return "flop", driver, inversions
        else:
            return "cell", f"{driver} ({master})", inversions


def trace_chain(index, cells, drivers):
    """Return the flops of one chain from scan_in to scan_out, the inversion count and any break."""
    flops = []
    inversions = 0
    sink = f"scan_out[{index}]"
    net = sink
    stop = f"scan_in[{index}]"
    while True:
        kind, name, count = trace_back(net, cells, drivers, stop)
        inversions += count
        if kind == "port":
            break
        if kind == "undriven":
            detail = f"net {name} has no driver" if name else "not connected"
            return list(reversed(flops)), inversions, f"{sink} {detail}"
        if kind == "cell":
            return list(reversed(flops)), inversions, f"{sink} is driven by {name}"
        if name in flops:
            return list(reversed(flops)), inversions, f"{sink} closes a loop at {name}"
        flops.append(name)
        inversions += 1
        sink = f"SI of {name}"
        net = cells[name][1].get("SI", "")
    return list(reversed(flops)), inversions, None


def scan_enable_faults(cells, drivers):
    """Return the scan flops and clock gates whose scan enable does not come from scan_en."""
    faults = []
    for name, (master, pins) in cells.items():
        pin = "SE" if SCAN_FLOP.match(master) or master.startswith("ICG") else None
        if pin is None:
            continue
        kind, source, inversions = trace_back(pins.get(pin, ""), cells, drivers, "scan_en")
        if kind != "port" or inversions % 2:
            faults.append(f"{name} {pin}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched gloucester_dbf netlist")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/scan.v"))
    parser.add_argument("--chains", help="chain report, scan_chains.txt beside the netlist unless given")
    parser.add_argument("--expect-chains", type=int, default=CHAIN_PORTS)
    parser.add_argument("--build", default=str(ROOT / "build/sim/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit cell models cannot be found")
    netlist = Path(args.netlist).resolve()
    report = Path(args.chains).resolve() if args.chains else netlist.parent / "scan_chains.txt"
    build = Path(args.build).resolve()
    require([netlist, report, TESTBENCH] + SRAM_MODELS + [KIT_CELLS / name for name in KIT_FILES])
    build.mkdir(parents=True, exist_ok=True)
    say(f"netlist {netlist} ({netlist.stat().st_size / 1e6:.1f} MB)")
    say(f"chain report {report}")

    # Read the chain report
    chains = read_chain_report(report)
    if sorted(chains) != list(range(args.expect_chains)):
        raise CheckError(f"the report lists chains {sorted(chains)}, expected 0 to {args.expect_chains - 1}")
    lengths = [chains[index][0] for index in sorted(chains)]
    say(f"{len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops")

    # Trace every chain in the netlist
    text = netlist.read_text()
    cells, drivers = read_connections(text)
    problems = []
    table = []
    for index in sorted(chains):
        length, clock, listed = chains[index]
        traced, inversions, broken = trace_chain(index, cells, drivers)
        if broken:
            problems.append(f"chain {index}: {broken}")
        elif traced != listed:
            position = next((k for k, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                            min(len(traced), len(listed)))
            found = traced[position] if position < len(traced) else "scan_out"
            expected = listed[position] if position < len(listed) else "scan_out"
            problems.append(f"chain {index}: the netlist has {len(traced)} flops and leaves the report at position "
                            f"{position} ({found} where the report has {expected})")
        inverted = inversions % 2 if not broken else length % 2
        table.append((index, length, clock, inversions, inverted))
        traced_text = "" if len(traced) == length else f", {len(traced)} traced"
        say(f"chain {index}: {clock}, {length} flops{traced_text}, {inversions} inversions from scan_in to scan_out"
            + (" (trace broken)" if broken else ""))
    faults = scan_enable_faults(cells, drivers)
    if faults:
        problems.append(f"{len(faults)} scan enables not driven by scan_en, first {faults[0]}")
    else:
        say("every scan flop and clock gate takes its scan enable from scan_en")

    # Generate the cell library
    library = write_cell_library(text, build / "cells.v", log=say)
    del text
    say(f"{library['cells']} cells of {library['types']} types")
    if library["empty"]:
        say("empty modules for " + ", ".join(library["empty"]))

    # Write the chain table for the testbench
    # The simulation uses the reported length and the traced inversions, so a broken stitch shows as mismatches.
    words = ["00000000"] * CHAIN_PORTS
    for index, length, clock, inversions, inverted in table:
        words[index] = f"{(inverted << 31) | length:08x}"
    (build / "chains.hex").write_text("\n".join(words) + "\n")

    # Compile
    image = build / "scan_tb.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image), str(TESTBENCH), str(build / "cells.v")]
    compile_command += [str(model) for model in SRAM_MODELS] + [str(netlist)]
    say("compile: " + " ".join(compile_command))
    compiled = run_tool(compile_command, build / "compile.log", args.timeout, echo=lambda line: True)
    say(f"compile: {compiled['seconds']:.0f} s, {compiled['memory_mb']:.0f} MB")
    if compiled["timed_out"]:
        fail(f"compile time-out after {args.timeout} s")
    if compiled["code"] != 0 or not image.is_file():
        fail(f"compile failed (exit {compiled['code']}), see {build / 'compile.log'}")

    # Shift
    run_command = SIMULATOR + [str(image), f"+chains={build / 'chains.hex'}", f"+seed={args.seed}"]
    say("run: " + " ".join(run_command))
    result = run_tool(run_command, build / "run.log", args.timeout,
                      echo=lambda line: not line.startswith("scan_tb: result"))
    say(f"run: {result['seconds']:.0f} s, {result['memory_mb']:.0f} MB")

    # Collect the result of each chain
    results = {}
    for line in result["lines"]:
        match = re.match(r"scan_tb: result chain (\d+) length \d+ inverted \d+ compared (\d+) mismatches (\d+) "
                         r"unknown (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    say("chain  clock      length  inverted  compared  mismatches  unknown  first bad bit")
    for index, length, clock, inversions, inverted in table:
        compared, mismatches, unknown, first = results.get(index, ["-"] * 4)
        print(f"  {index:>4}  {clock:<9} {length:>6}  {inverted:>8}  {compared:>8}  {mismatches:>10}  {unknown:>7}  "
              f"{first if first != -1 else '':>13}")
        if index not in results:
            problems.append(f"chain {index}: no result from the simulation")
        elif mismatches:
            problems.append(f"chain {index}: {mismatches} of {compared} bits differ, {unknown} unknown, first at bit "
                            f"{first}")

    if result["timed_out"]:
        problems.append(f"simulation time-out after {args.timeout} s")
    elif result["code"] != 0:
        problems.append(f"simulator exit code {result['code']}")
    if "scan_tb: done" not in result["lines"]:
        problems.append("the testbench did not finish")

    if problems:
        for problem in problems:
            say(problem)
        failed = sorted({int(m.group(1)) for m in (re.match(r"chain (\d+)", p) for p in problems) if m})
        fail(f"{len(problems)} problems" + (f", chains {', '.join(map(str, failed))}" if failed else ""))
    say(f"PASS: {len(chains)} chains shift {max(lengths) + 32} cycles without a mismatch")


if __name__ == "__main__":
    try:
        main()
    except CheckError as problem:
        fail(str(problem))
