#!/usr/bin/env python3
"""SRAM Liberty view for power analysis, without the clock arcs of its output buses."""

import re
import sys


# OpenSTA gives activity only to pins that its propagation reaches from the graph's roots or from register outputs.
# An SRAM's read data pins are neither, so the nets behind them would be left at zero activity even with a VCD.
# Without their arcs the pins become roots and take the VCD's activity. The view has no read timing.
def strip_output_arcs(text):
    out = []
    position = 0
    removed = 0
    for bus in re.finditer(r"bus\s*\(\s*(\w+)\s*\)\s*\{", text):
        body_start = bus.end()
        depth = 1
        index = body_start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise ValueError(f"bus {bus.group(1)} is not closed")
        body = text[body_start:index]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        kept = []
        cursor = 0
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            if timing.start() < cursor:
                continue
            depth = 1
            end = timing.end()
            while depth and end < len(body):
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            kept.append(body[cursor:timing.start()])
            cursor = end
            removed += 1
        kept.append(body[cursor:])
        out.append(text[position:body_start])
        out.append("".join(kept))
        position = index
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        print("usage: sram_power_view.py LIBERTY OUTPUT", file=sys.stderr)
        return 1
    with open(sys.argv[1]) as source:
        text, removed = strip_output_arcs(source.read())
    if removed == 0:
        print(f"sram_power_view: no output arcs in {sys.argv[1]}", file=sys.stderr)
        return 1
    with open(sys.argv[2], "w") as view:
        view.write(text)
    print(f"sram_power_view: {removed} output arcs removed from {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
