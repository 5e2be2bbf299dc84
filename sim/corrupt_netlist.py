#!/usr/bin/env python3
"""Broken copies of a rap netlist, on which the netlist simulations must fail."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(?P<cell>sky130_\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^(){}]*)\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("body"))}
        yield match, pins


def replace_pin(text, match, pin, value):
    body = match.group("body")
    edited, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        raise SystemExit(f"corrupt_netlist: {match.group('name')} has {count} {pin} pins")
    start, end = match.span("body")
    return text[:start] + edited + text[end:]


def cut_scan_link(text):
    # A link in the middle of the file's scan flops: its scan input, a scan flop's Q, is tied low instead.
    flops = [(match, pins) for match, pins in instances(text) if SCAN_FLOP.match(match.group("cell"))]
    outputs = {pins.get("Q"): match.group("name") for match, pins in flops}
    links = [(match, pins) for match, pins in flops if pins.get("SCD") in outputs]
    if not links:
        raise SystemExit("corrupt_netlist: no scan flop is fed by another scan flop")
    match, pins = links[len(links) // 2]
    print(f"scan link cut: {match.group('name')} SCD was {pins['SCD']} (Q of {outputs[pins['SCD']]}), now tied low")
    return replace_pin(text, match, "SCD", "1'b0")


def float_data(text, port):
    # The flop behind a port's output buffers loses its data input, so it loads X at its first edge after reset.
    drivers = {}
    for match, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (match, pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            raise SystemExit(f"corrupt_netlist: nothing drives {net}")
        match, pins = drivers[net]
        if "D" in pins and "CLK" in pins:
            print(f"data input cut: {match.group('name')} drives {port}, D was {pins['D']}, now unconnected")
            return replace_pin(text, match, "D", "")
        if not PASS_THROUGH.match(match.group("cell")) or "A" not in pins:
            raise SystemExit(f"corrupt_netlist: {port} is driven through {match.group('cell')}, not from a flop")
        net = pins["A"]
    raise SystemExit(f"corrupt_netlist: no flop within 16 buffers of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-scan-link", "float-data"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="host_valid", help="output port whose flop loses its data input")
    args = parser.parse_args()

    if not args.netlist.is_file():
        raise SystemExit(f"corrupt_netlist: no netlist at {args.netlist}")
    text = args.netlist.read_text()
    if args.fault == "cut-scan-link":
        text = cut_scan_link(text)
    else:
        text = float_data(text, args.port)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
