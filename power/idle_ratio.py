#!/usr/bin/env python3
"""Idle standard-cell power as a share of sustained-workload power, from the two window results."""

import argparse
import sys

GROUPS = ("total", "macro", "cells")
COLUMNS = ("internal", "switching", "leakage", "total")
CLASSES = {
    "trunk": "clk trunk and taps",
    "gates": "root gates and clones",
    "gated_trees": "trees below the gates",
    "free_branches": "free-running branches",
    "tree_delays": "delay cells in the trees",
    "dummy_loads": "CTS dummy loads",
    "sram_leaves": "SRAM clock leaves",
    "reg_clk_tree": "reg_clk tree",
    "registers_gated": "registers, gated trees",
    "registers_free": "registers, free-running",
    "registers_reg_clk": "registers, reg_clk",
    "read_capture": "read capture delay cells",
    "hold": "hold buffers",
    "logic": "other logic",
    "physical": "fill, tap and decap cells",
}


class ResultError(Exception):
    pass


def numbers(path, number, key, values, kinds):
    if len(values) != len(kinds):
        raise ResultError(f"{path}:{number}: {key} needs {len(kinds)} values")
    try:
        return [kind(value) for kind, value in zip(kinds, values)]
    except ValueError:
        raise ResultError(f"{path}:{number}: {key} values are not numbers") from None


def read_result(path):
    result = {"gates": [], "classes": {}, "groups": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            key, _, rest = line.rstrip("\n").partition(" ")
            if key in GROUPS:
                values = rest.split()
                if len(values) != 4:
                    raise ResultError(f"{path}:{number}: {key} needs four values")
                try:
                    result[key] = dict(zip(COLUMNS, (float(value) for value in values)))
                except ValueError:
                    raise ResultError(f"{path}:{number}: {key} values are not numbers") from None
            elif key == "pins":
                annotated, _, pins = rest.partition(" ")
                result["pins"] = (int(annotated), int(pins))
            elif key == "gate":
                fields = rest.split()
                if len(fields) != 7:
                    raise ResultError(f"{path}:{number}: gate line not understood")
                result["gates"].append(fields)
            elif key == "class":
                name, *values = rest.split()
                if name not in CLASSES:
                    raise ResultError(f"{path}:{number}: unknown class {name}")
                count, *power = numbers(path, number, name, values, (int, float, float, float, float))
                result["classes"][name] = (count, dict(zip(COLUMNS, power)))
            elif key == "group":
                name, *values = rest.split()
                result["groups"][name] = numbers(path, number, name, values, (int, float, int, float))
            elif key in ("window", "vcd", "odb", "parasitics"):
                result[key] = rest
            else:
                raise ResultError(f"{path}:{number}: line not understood")
    missing = [key for key in ("window", "vcd", "odb", "parasitics", "pins") + GROUPS if key not in result]
    if missing:
        raise ResultError(f"{path}: no {', '.join(missing)}")
    if result["cells"]["total"] <= 0.0:
        raise ResultError(f"{path}: standard-cell power is not positive")
    missing = [name for name in CLASSES if name not in result["classes"]]
    if missing:
        raise ResultError(f"{path}: no class {', '.join(missing)}")
    if not result["groups"]:
        raise ResultError(f"{path}: no clock group")
    summed = sum(power["total"] for _, power in result["classes"].values())
    if abs(summed - result["cells"]["total"]) > 1e-4 * result["cells"]["total"]:
        raise ResultError(f"{path}: classes sum to {summed:.6e} W, standard cells to {result['cells']['total']:.6e} W")
    return result


def read_windows(path):
    windows = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 7 or fields[0] != "window":
                raise ResultError(f"{path}: line '{line.strip()}' not understood")
            windows[fields[1]] = fields[2:]
    return windows


def milliwatts(group):
    return "  ".join(f"{group[column] * 1e3:9.4f}" for column in COLUMNS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sustained", required=True, help="result of the sustained window")
    parser.add_argument("--idle", required=True, help="result of the idle window")
    parser.add_argument("--windows", required=True, help="windows.txt of the VCD cut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="the bench run's plusargs")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True, help="result file")
    args = parser.parse_args()

    try:
        sustained = read_result(args.sustained)
        idle = read_result(args.idle)
        windows = read_windows(args.windows)
        for result in (sustained, idle):
            if result["window"] not in windows:
                raise ResultError(f"window {result['window']} is not in {args.windows}")
    except (OSError, ValueError, ResultError) as error:
        print(f"idle_ratio: {error}", file=sys.stderr)
        return 1

    ratio_pct = 100.0 * idle["cells"]["total"] / sustained["cells"]["total"]
    passed = ratio_pct <= args.limit_pct
    estimated = "no SPEF" in sustained["parasitics"] or "no SPEF" in idle["parasitics"]

    lines = [
        "Idle standard-cell power against sustained-workload power (tt_025C_1v80)",
        "",
        f"netlist     {args.netlist}",
        f"database    {sustained['odb']}",
        f"run         {args.run}",
        f"parasitics  {sustained['parasitics']}",
    ]
    for result in (sustained, idle):
        start, end, start_figure, end_figure, changes = windows[result["window"]]
        annotated, pins = result["pins"]
        lines.append(f"{result['window']:<11} {start} to {end} ns ({start_figure}, {end_figure}), {changes} value "
                     f"changes, {annotated} of {pins} pins annotated from {result['vcd']}")
    lines += ["", f"{'mW':<26}{'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total':>9}"]
    for result in (sustained, idle):
        lines.append(f"{result['window'] + ' cells':<26}{milliwatts(result['cells'])}")
        lines.append(f"{result['window'] + ' SRAMs (estimate)':<26}{milliwatts(result['macro'])}")

    lines += ["", "Clock gates, transitions per clk cycle", "",
              f"{'gate':<46}{'sustained':>17}{'idle':>17}", f"{'':<46}{'enable':>8} {'clock':>8}{'enable':>8} {'clock':>8}"]
    idle_gates = {row[0]: row for row in idle["gates"]}
    for row in sustained["gates"]:
        other = idle_gates.get(row[0], [row[0], "none", "", "", "none"])
        lines.append(f"{row[0]:<46}{row[1]:>8} {row[4]:>8}{other[1]:>8} {other[4]:>8}")

    sustained_total = sustained["cells"]["total"]
    idle_total = idle["cells"]["total"]
    lines += ["", "Standard cells by class, mW", "",
              f"{'class':<28}{'cells':>7}{'sustained':>11}{'idle':>10}{'internal':>10}{'switching':>10}{'leakage uW':>11}"
              f"{'of idle':>9}", f"{'':<56}{'idle':>10}{'idle':>10}{'idle':>11}"]
    for name, label in CLASSES.items():
        count, busy = sustained["classes"][name]
        quiet = idle["classes"][name][1]
        lines.append(f"{label:<28}{count:>7}{busy['total'] * 1e3:>11.4f}{quiet['total'] * 1e3:>10.4f}"
                     f"{quiet['internal'] * 1e3:>10.4f}{quiet['switching'] * 1e3:>10.4f}{quiet['leakage'] * 1e6:>11.3f}"
                     f"{100.0 * quiet['total'] / idle_total:>8.1f}%")
    lines.append(f"{'standard cells':<35}{sustained_total * 1e3:>11.4f}{idle_total * 1e3:>10.4f}"
                 f"{idle['cells']['internal'] * 1e3:>10.4f}{idle['cells']['switching'] * 1e3:>10.4f}"
                 f"{idle['cells']['leakage'] * 1e6:>11.3f}")

    lines += ["", "Clock groups, mW: the tree's cells and the registers on it", "",
              f"{'group':<38}{'cells':>6}{'registers':>10}{'sustained':>20}{'idle':>20}",
              f"{'':<54}{'tree':>10}{'registers':>10}{'tree':>10}{'registers':>10}"]
    for name in sorted(set(sustained["groups"]) | set(idle["groups"])):
        busy = sustained["groups"].get(name)
        quiet = idle["groups"].get(name)
        if busy is None or quiet is None or busy[0] != quiet[0] or busy[2] != quiet[2]:
            print(f"idle_ratio: clock group {name} differs between the windows", file=sys.stderr)
            return 1
        lines.append(f"{name:<38}{busy[0]:>6}{busy[2]:>10}{busy[1] * 1e3:>10.4f}{busy[3] * 1e3:>10.4f}"
                     f"{quiet[1] * 1e3:>10.4f}{quiet[3] * 1e3:>10.4f}")

    lines += ["", f"ratio {ratio_pct:.2f}% (limit {args.limit_pct:g}%): {'PASS' if passed else 'FAIL'}"]
    caveat = "The SRAMs have typical-only models, so their pin loads in the standard-cell switching power are estimates"
    lines.append(caveat + (", and the parasitics are estimated from placement." if estimated else "."))

    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(report)
    print(report, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
