#!/usr/bin/env python3
"""Cut the windows named by a run's FIGURE lines out of its VCD, keeping the signals below one scope."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class VcdError(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def parse_window(text, figures):
    name, _, bounds = text.partition("=")
    start_name, _, end_name = bounds.partition(":")
    if not name or not start_name or not end_name:
        raise VcdError(f"window '{text}' is not NAME=START_FIGURE:END_FIGURE")
    for figure in (start_name, end_name):
        if figure not in figures:
            raise VcdError(f"window {name}: no FIGURE {figure} in the log")
    start, end = figures[start_name], figures[end_name]
    if end <= start:
        raise VcdError(f"window {name}: {end_name} {end} ns is not after {start_name} {start} ns")
    return {"name": name, "start_ns": start, "end_ns": end, "figures": (start_name, end_name)}


def header_statements(vcd):
    """Yield (keyword, tokens) for each header statement, up to $enddefinitions."""
    keyword = None
    tokens = []
    for line in vcd:
        for token in line.split():
            if keyword is None:
                if not token.startswith("$"):
                    raise VcdError(f"unexpected '{token}' in the VCD header")
                keyword = token
                tokens = []
            elif token == "$end":
                yield keyword, tokens
                if keyword == "$enddefinitions":
                    return
                keyword = None
            else:
                tokens.append(token)
    raise VcdError("the VCD ends inside its header")


def read_header(vcd, scope):
    """Return the time unit in ns, the header text of the kept part and the set of kept identifiers."""
    unit_ns = None
    stack = []
    lines = []
    kept = set()
    variables = 0
    for keyword, tokens in header_statements(vcd):
        if keyword == "$timescale":
            match = re.fullmatch(r"(1|10|100)\s*([munpf]?s)", "".join(tokens))
            if not match:
                raise VcdError(f"timescale '{' '.join(tokens)}' not understood")
            unit_ns = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            if len(tokens) != 2:
                raise VcdError(f"scope statement '{' '.join(tokens)}' not understood")
            stack.append(tokens[1])
            if stack[:len(scope)] == scope[:len(stack)]:
                lines.append(f"{' ' * len(stack)}$scope {tokens[0]} {tokens[1]} $end")
        elif keyword == "$upscope":
            if not stack:
                raise VcdError("$upscope without a scope")
            if stack[:len(scope)] == scope[:len(stack)]:
                lines.append(f"{' ' * len(stack)}$upscope $end")
            stack.pop()
        elif keyword == "$var":
            if len(tokens) not in (4, 5):
                raise VcdError(f"variable statement '{' '.join(tokens)}' not understood")
            if len(stack) >= len(scope) and stack[:len(scope)] == scope:
                lines.append(f"{' ' * (len(stack) + 1)}$var {' '.join(tokens)} $end")
                kept.add(tokens[2])
                variables += 1
        elif keyword in ("$date", "$version", "$comment", "$enddefinitions"):
            pass
        else:
            raise VcdError(f"header statement {keyword} not understood")
    if unit_ns is None:
        raise VcdError("the VCD has no timescale")
    if not kept:
        raise VcdError(f"no signals below scope {'/'.join(scope)}")
    return unit_ns, lines, kept, variables


def cut(vcd_path, scope, windows, out_dir):
    with open(vcd_path) as vcd:
        unit_ns, header, kept, variables = read_header(vcd, scope)
        for window in windows:
            window["start"] = round(window["start_ns"] / unit_ns)
            window["end"] = round(window["end_ns"] / unit_ns)
            window["path"] = f"{out_dir}/{window['name']}.vcd"
            window["file"] = open(window["path"], "w")
            window["file"].write(f"$timescale {unit_ns * 1000:g}ps $end\n" + "\n".join(header)
                                 + "\n$enddefinitions $end\n")
            window["state"] = "waiting"
            window["changes"] = 0

        # Each window opens with every signal's value at its start and closes with a time stamp at its end, because
        # OpenSTA takes the first and last time stamps of the file as the span of the activity.
        values = {}
        active = []
        time = None
        for line in vcd:
            head = line[0] if line else ""
            if head == "#":
                time = int(line[1:])
                for window in windows:
                    if window["state"] == "waiting" and time > window["start"]:
                        out = window["file"]
                        out.write(f"#{window['start']}\n$dumpvars\n")
                        out.write("".join(values.values()))
                        out.write("$end\n")
                        window["state"] = "open"
                    if window["state"] == "open" and time > window["end"]:
                        window["file"].write(f"#{window['end']}\n")
                        window["file"].close()
                        window["state"] = "closed"
                active = [window for window in windows if window["state"] == "open"]
                for window in active:
                    window["file"].write(line)
                continue
            if head in "01xXzZ" and head:
                code = line[1:].rstrip("\n")
            elif head in "bBrR" and head:
                parts = line.split()
                if len(parts) != 2:
                    raise VcdError(f"value change '{line.strip()}' not understood")
                code = parts[1]
            elif line.strip() in ("", "$dumpvars", "$dumpall", "$end"):
                continue
            else:
                raise VcdError(f"line '{line.strip()}' not understood")
            if code in kept:
                values[code] = line
                for window in active:
                    window["file"].write(line)
                    window["changes"] += 1

        for window in windows:
            if window["state"] != "closed":
                window["file"].close()
                last = "none" if time is None else f"{time * unit_ns:.0f} ns"
                raise VcdError(f"window {window['name']} ends at {window['end_ns']} ns, after the VCD (last time {last})")
    return variables, len(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True, help="VCD of the whole run")
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--scope", required=True, help="scope to keep, levels separated by /")
    parser.add_argument("--window", action="append", required=True, help="NAME=START_FIGURE:END_FIGURE")
    parser.add_argument("--out", required=True, help="folder for NAME.vcd and windows.txt")
    args = parser.parse_args()

    try:
        figures = read_figures(args.log)
        windows = [parse_window(text, figures) for text in args.window]
        variables, signals = cut(args.vcd, args.scope.split("/"), windows, args.out)
    except (OSError, VcdError, ValueError) as error:
        print(f"vcd_windows: {error}", file=sys.stderr)
        return 1

    with open(f"{args.out}/windows.txt", "w") as summary:
        for window in windows:
            line = (f"window {window['name']} {window['start_ns']} {window['end_ns']} "
                    f"{window['figures'][0]} {window['figures'][1]} {window['changes']}")
            summary.write(line + "\n")
            print(f"{window['name']}: {window['start_ns']} to {window['end_ns']} ns, {window['changes']} value changes "
                  f"of {signals} signals ({variables} variables) -> {window['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
