#!/usr/bin/env python3
# Four-state netlist reset simulation

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "FLOW_HOME-is-not-set")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODELS = [ROOT / "tb/models/fakeram7_256x256.sv", ROOT / "tb/models/fakeram_256x64.sv"]
TESTBENCH = ROOT / "tb/netlist/reset_tb.sv"
CASE_FILES = ["meta.hex", "info.hex", "sample.hex", "regs.hex", "expect.hex"]

# Outputs of the interface that must be known after every reset
CONTROL_OUTPUTS = {
    "recon_sample_ready": "sample link handshake",
    "recon_info_ready": "coding-information link handshake",
    "alf_sample_valid": "output link handshake",
    "alf_sample_last": "marks the last beat of a unit",
    "reg_ack": "register-port handshake",
}

# Outputs left out, each with its reason
EXCLUDED_OUTPUTS = {
    "alf_sample_data": "sample data, read only with alf_sample_valid",
    "reg_rdata": "register read data, read only while reg_ack is high",
    "scan_out": "test data, driven by the last flop of each chain and read only in shift mode",
}

RESET_CHECKS = [
    ("power_up", "asserted"),
    ("power_up", "released"),
    ("core", "asserted"),
    ("core", "released"),
    ("port", "asserted"),
    ("port", "released"),
]

# Flop outputs switch 10 ps after the clock edge.
# With zero-delay cells a gated or buffered clock arrives some delta cycles after clk, and a flop on it would
# otherwise sample data that has already changed at the same edge.
CLOCK_TO_Q = "0.01"

# Line-buffer the simulator so that the testbench progress shows while it runs
SIMULATOR = (["stdbuf", "-oL"] if shutil.which("stdbuf") else []) + ["vvp", "-n"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def say(message):
    print(f"reset_sim: {message}", flush=True)


def fail(message):
    print(f"reset_sim: FAIL: {message}", flush=True)
    sys.exit(1)


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing file " + ", ".join(missing))


def netlist_masters(text):
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def top_outputs(text, top):
    module = re.search(r"^module\s+" + top + r"\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"no module {top} in the netlist")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", module.group(0), re.M):
        for name in match.group(1).split(","):
            outputs.add(name.strip())
    return outputs


def write_cell_library(netlist_text, path, log=say):
    """Write the kit models of every cell the netlist uses, renamed for each Vt, and return the cell counts."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (KIT_CELLS / name).read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    masters = netlist_masters(netlist_text)
    macros = {name: count for name, count in masters.items() if name.startswith("fakeram")}
    cells = {name: count for name, count in masters.items() if "_ASAP7_75t_" in name}
    unknown = sorted(set(masters) - set(macros) - set(cells))
    if unknown:
        raise CheckError("no model for " + ", ".join(unknown))

    # Clear any initial value in the flop primitives
    used_primitives = set()
    output = ["`timescale 1ns/10ps", ""]
    kept_primitives = {}
    for name, body in primitives.items():
        if re.search(r"^\s*initial\b", body, re.M):
            body = re.sub(r"^\s*initial\b.*$", "", body, flags=re.M)
            log(f"primitive {name}: initial value removed in the generated copy")
        kept_primitives[name] = body

    # Copy each cell under its own Vt name
    empty = []
    vt_counts = {}
    for name in sorted(cells):
        vt = name.rsplit("_", 1)[1]
        vt_counts[vt] = vt_counts.get(vt, 0) + cells[name]
        base = re.sub(r"_(L|SL)$", "_R", name)
        if PHYSICAL_ONLY.match(name):
            connected = re.search(r"^\s*" + name + r"\s+\S+\s*\(\s*\.", netlist_text, re.M)
            if connected:
                raise CheckError(f"{name} has connected ports but no logic model")
            output.append(f"module {name};\nendmodule\n")
            empty.append(name)
            continue
        if base not in modules:
            raise CheckError(f"no kit model for {name}")
        body = modules[base].replace(base, name)
        udps = sorted({udp for udp in kept_primitives if re.search(r"\b" + udp + r"\s*\(", body)})
        if udps:
            used_primitives.update(udps)
            if re.search(r"^\s*initial\b", body, re.M):
                body = re.sub(r"^\s*initial\b.*$", "", body, flags=re.M)
                log(f"sequential model {name}: initial value removed in the generated copy")
            flops = [udp for udp in udps if udp.startswith("altos_dff")]
            if flops:
                body, changed = re.subn(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)",
                                        r"buf #" + CLOCK_TO_Q + r" (\1, \2)", body)
                if changed != 1:
                    raise CheckError(f"cannot find the output buffer of {name}")
            log(f"sequential model {name}: UDP {', '.join(udps)}, no initial value, starts X"
                + (f", output delayed {float(CLOCK_TO_Q) * 1000:.0f} ps" if flops else ""))
        output.append(body + "\n")

    output[2:2] = [kept_primitives[name] + "\n" for name in sorted(used_primitives)]
    Path(path).write_text("\n".join(output))
    return {"cells": sum(cells.values()), "types": len(cells), "vt": vt_counts, "macros": macros,
            "empty": empty}


def run_tool(command, log_path, timeout, echo=None):
    """Run a command with a time-out and return its exit code, wall time, peak memory and output lines."""
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                   start_new_session=True)

        def pump():
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if echo and echo(line):
                    print(line, end="", flush=True)

        reader = threading.Thread(target=pump)
        reader.start()
        timed_out = False
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            # Stop the whole group on a time-out, because iverilog runs its compiler as a child process
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(process.pid, 0)
                timed_out = True
                break
            time.sleep(0.2)
        process.returncode = os.waitstatus_to_exitcode(status)
        reader.join()
    return {"code": process.returncode, "seconds": time.monotonic() - start, "memory_mb": usage.ru_maxrss / 1024,
            "lines": lines, "timed_out": timed_out}


def run_checked(main):
    try:
        main()
    except CheckError as problem:
        fail(str(problem))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gloucester_dbf netlist")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/synth.v"))
    parser.add_argument("--case", default=str(ROOT / "tests/cases/addb_narrow_cu"),
                        help="single-picture bench case that supplies the traffic")
    parser.add_argument("--build", default=str(ROOT / "build/sim/reset"))
    parser.add_argument("--core-reset-cycles", type=int, default=4)
    parser.add_argument("--port-reset-cycles", type=int, default=4)
    parser.add_argument("--max-cycles", type=int, default=40000)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit cell models cannot be found")
    netlist = Path(args.netlist).resolve()
    case = Path(args.case).resolve()
    build = Path(args.build).resolve()
    require([netlist, TESTBENCH] + SRAM_MODELS + [KIT_CELLS / name for name in KIT_FILES]
            + [case / name for name in CASE_FILES])
    build.mkdir(parents=True, exist_ok=True)

    # Describe the run
    say(f"netlist {netlist} ({netlist.stat().st_size / 1e6:.1f} MB)")
    say(f"case {case}")
    say(f"resets: power-up both for {args.port_reset_cycles} cfg_clk cycles, rst_n alone for "
        f"{args.core_reset_cycles} clk cycles, cfg_rst_n alone for {args.port_reset_cycles} cfg_clk cycles")
    say("clocks: clk 1.0 GHz, cfg_clk 125 MHz; test_mode, scan_en and scan_in held at 0")

    # Check the interface classification
    text = netlist.read_text()
    outputs = top_outputs(text, "gloucester_dbf")
    unclassified = outputs - set(CONTROL_OUTPUTS) - set(EXCLUDED_OUTPUTS)
    absent = set(CONTROL_OUTPUTS) - outputs
    if unclassified or absent:
        fail("outputs not classified: " + ", ".join(sorted(unclassified | absent)))
    for name, use in CONTROL_OUTPUTS.items():
        say(f"checked: {name} ({use})")
    for name, reason in EXCLUDED_OUTPUTS.items():
        say(f"not checked: {name} ({reason})")

    # Generate the cell library
    library = write_cell_library(text, build / "cells.v")
    del text
    vt_text = ", ".join(f"{vt} {count}" for vt, count in sorted(library["vt"].items()))
    macro_text = ", ".join(f"{count} {name}" for name, count in sorted(library["macros"].items()))
    say(f"{library['cells']} cells of {library['types']} types ({vt_text}), macros {macro_text}")
    if library["empty"]:
        say("empty modules for " + ", ".join(library["empty"]))

    # Name the control outputs for the testbench
    control = list(CONTROL_OUTPUTS)
    (build / "control_outputs.svh").write_text(
        "`define CONTROL_VALUES " + ", ".join(control) + "\n"
        + "`define CONTROL_FORMAT \"" + " ".join(f"{name}=%b" for name in control) + "\"\n")

    # Compile
    image = build / "reset_tb.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-s", "reset_tb", "-I", str(build), "-o", str(image), str(TESTBENCH),
                       str(build / "cells.v")] + [str(model) for model in SRAM_MODELS] + [str(netlist)]
    say("compile: " + " ".join(compile_command))
    compiled = run_tool(compile_command, build / "compile.log", args.timeout, echo=lambda line: True)
    say(f"compile: {compiled['seconds']:.0f} s, {compiled['memory_mb']:.0f} MB")
    if compiled["timed_out"]:
        fail(f"compile time-out after {args.timeout} s")
    if compiled["code"] != 0 or not image.is_file():
        fail(f"compile failed (exit {compiled['code']}), see {build / 'compile.log'}")

    # Simulate
    run_command = SIMULATOR + [str(image), f"+case={case}", f"+core_reset_cycles={args.core_reset_cycles}",
                   f"+port_reset_cycles={args.port_reset_cycles}", f"+max_cycles={args.max_cycles}"]
    say("run: " + " ".join(run_command))
    result = run_tool(run_command, build / "run.log", args.timeout, echo=lambda line: True)
    say(f"run: {result['seconds']:.0f} s, {result['memory_mb']:.0f} MB")

    # Collect the checks
    checks = {}
    passes = []
    problems = []
    done = None
    for line in result["lines"]:
        match = re.match(r"reset_tb: (pass \d) delivered (\d+) of (\d+) beats at cycle \d+, (\d+) with unknown data, "
                         r"(\d+) differ", line)
        if match:
            passes.append(match.groups())
        match = re.match(r"reset_tb: check (\w+) (\w+) (.*)", line)
        if match:
            checks[(match.group(1), match.group(2))] = dict(item.split("=") for item in match.group(3).split())
        if line.startswith("reset_tb: error") or line.startswith("reset_tb: unknown control output"):
            problems.append(line)
        if line.startswith("reset_tb: time-out"):
            problems.append(line)
        match = re.match(r"reset_tb: done at cycle (\d+), \d+ errors, (\d+) cycles", line)
        if match:
            done = int(match.group(1))
            if int(match.group(2)):
                problems.append(f"a control output was unknown in {match.group(2)} cycles")

    # Print the control outputs after each reset
    width = max(len(name) for name in control)
    say("control outputs at each check:")
    print(" " * (width + 2) + "  ".join(f"{reset}/{moment}" for reset, moment in RESET_CHECKS))
    for name in control:
        values = []
        for key in RESET_CHECKS:
            column = f"{key[0]}/{key[1]}"
            values.append(checks.get(key, {}).get(name, "-").ljust(len(column)))
        print(f"  {name.ljust(width)}  " + "  ".join(values))

    for key in RESET_CHECKS:
        if key not in checks:
            problems.append(f"check {key[0]} {key[1]} did not run")
            continue
        for name in control:
            value = checks[key].get(name, "missing")
            if not re.fullmatch(r"[01]", value):
                problems.append(f"{name} is {value} at {key[0]} {key[1]}")

    # Print the output traffic of each pass
    # Data is not part of the check. It is printed because unknown data in a picture after a reset points at
    # state that the reset did not reach.
    if passes:
        say("output beats (not checked): pass, delivered, expected, unknown data, differ from the case")
        for label, delivered, expected, unknown, differ in passes:
            print(f"  {label}  {delivered:>6}  {expected:>6}  {unknown:>6}  {differ:>6}")

    if result["timed_out"]:
        problems.append(f"simulation time-out after {args.timeout} s")
    elif result["code"] != 0:
        problems.append(f"simulator exit code {result['code']}")
    if done is None:
        problems.append("the testbench did not finish")
    else:
        say(f"simulated {done} clk cycles")

    if problems:
        for problem in problems:
            say(problem)
        fail(f"{len(problems)} problems, log {build / 'run.log'}")
    say("PASS: no control output unknown after any reset")


if __name__ == "__main__":
    run_checked(main)
