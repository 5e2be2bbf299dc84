#!/usr/bin/env python3
"""Scan shift and four-state simulations of a rap netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SIM_DIR = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref"
CELL_MODELS = PDK / "sky130_fd_sc_hd/verilog"
SRAM_MODELS = PDK / "sky130_sram_macros/verilog"
SRAM_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

CHECKS = {
    "scan": ("netlist_scan_tb", "scan-sim"),
    "four-state": ("netlist_four_state_tb", "four-state"),
}

RESULT_LINE = re.compile(r"^(chain |output |note: |lane |register port|scan-sim: |four-state: )")
SUMMARY = re.compile(r"^(scan-sim: (?P<flops>\d+) flops|four-state: ).*, (?P<failed>\d+) failed$")
COMPILE_SECONDS = 600
RUN_SECONDS = 1800

# Exit codes: 0 pass, 1 the check failed, 2 the check could not run
PASS, FAIL, ERROR = 0, 1, 2


def sram_models(work):
    # The kit's models print every access, and read mem before declaring it, which Icarus rejects. The run-time
    # copies turn the printing off and declare mem first.
    paths = []
    for macro in SRAM_MACROS:
        source = (SRAM_MODELS / f"{macro}.v").read_text()
        declaration = re.search(r"^\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s*\[0:RAM_DEPTH-1\];\s*$", source, re.M)
        if declaration is None or "VERBOSE = 1" not in source:
            raise RuntimeError(f"{macro}.v is not in the expected form")
        source = source[:declaration.start()] + source[declaration.end():]
        source = source.replace("VERBOSE = 1", "VERBOSE = 0")
        source = re.sub(r"(parameter T_HOLD[^\n]*\n)", r"\1" + declaration.group(0).strip() + "\n", source, count=1)
        path = work / f"{macro}.v"
        path.write_text(source)
        paths.append(path)
    return paths


def scan_flop_count(netlist):
    return len(re.findall(r"^\s*sky130_fd_sc_hd__se?df\w+\s", netlist.read_text(), re.M))


def finish(label, build, lines, status, timing):
    verdict = {PASS: "pass", FAIL: "FAIL", ERROR: "ERROR (could not run)"}[status]
    lines = lines + [timing, f"{label}: {verdict}"]
    (build / f"{label}.result").write_text("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(line)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=CHECKS)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--label", help="name of the work folder and result file")
    args = parser.parse_args()

    top, name = CHECKS[args.check]
    label = args.label or name
    work = args.build / label
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"{name} on {args.netlist}"]
    print(lines[0])

    if not args.netlist.is_file():
        return finish(label, args.build, lines + [f"{name}: no netlist at {args.netlist}"], ERROR, "run time: 0 s")

    # Compile
    started = time.monotonic()
    try:
        models = sram_models(work)
    except (OSError, RuntimeError) as error:
        return finish(label, args.build, lines + [f"{name}: SRAM models: {error}"], ERROR, "run time: 0 s")
    # Functional cell models with zero delay, except that every flop output moves 1 ns after its edge. The
    # clock tree and the clock gates settle first, so no capture races its own clock.
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", str(binary),
               str(CELL_MODELS / "primitives.v"), str(CELL_MODELS / "sky130_fd_sc_hd.v"),
               *map(str, models), str(args.netlist), str(SIM_DIR / f"{top}.sv")]
    try:
        with open(work / "compile.log", "w") as log:
            compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return finish(label, args.build, lines + [f"{name}: iverilog: {error}"], ERROR, "run time: compile failed")
    compile_seconds = time.monotonic() - started
    if compiled.returncode != 0:
        errors = [line for line in (work / "compile.log").read_text().splitlines() if "error" in line.lower()]
        lines += [f"{name}: iverilog exited with {compiled.returncode}", *errors[:5]]
        return finish(label, args.build, lines, ERROR, f"run time: compile {compile_seconds:.0f} s")

    # Simulate
    plusargs = []
    flops = 0
    if args.check == "scan":
        flops = scan_flop_count(args.netlist)
        plusargs = [f"+limit={flops + 1}"]
    started = time.monotonic()
    try:
        with open(work / "simulation.log", "w") as log:
            simulated = subprocess.run(["vvp", "-n", str(binary), *plusargs], stdout=log, stderr=subprocess.STDOUT,
                                       timeout=RUN_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return finish(label, args.build, lines + [f"{name}: vvp: {error}"], ERROR, "run time: simulation failed")
    run_seconds = time.monotonic() - started
    timing = f"run time: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s"

    # Results
    output = (work / "simulation.log").read_text().splitlines()
    results = [line for line in output if RESULT_LINE.match(line)]
    summary = [SUMMARY.match(line) for line in results if line.startswith(f"{name}: ")]
    if simulated.returncode != 0 or len(summary) != 1 or summary[0] is None:
        lines += results + [f"{name}: vvp exited with {simulated.returncode} and no summary line"]
        return finish(label, args.build, lines, ERROR, timing)
    failed = int(summary[0].group("failed")) != 0
    failed |= any(line.endswith("FAIL") for line in results)

    if args.check == "scan":
        stitched = int(summary[0].group("flops"))
        agree = "pass" if stitched == flops else "FAIL"
        results.append(f"scan flops: {stitched} in the chains, {flops} in the netlist  {agree}")
        failed |= stitched != flops

    return finish(label, args.build, lines + results, FAIL if failed else PASS, timing)


if __name__ == "__main__":
    sys.exit(main())
