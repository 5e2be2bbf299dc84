#!/usr/bin/env python3
"""Where each lane's close forms its eight-page term, for ECO 1's netlist change."""

import argparse
import functools
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
# Word bits of the update: open, fill and pages
WORD_BITS = {"open": 31, "fill2": 21, "fill1": 20, "fill0": 19, "pages2": 2, "pages1": 1, "pages0": 0}
PAGES = ("pages2", "pages1", "pages0")


def read_functions(liberty):
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.mask = (1 << WIDTH) - 1
        self.random = random.Random(1)
        self.leaves = {}
        self.values = {}
        self.overrides = {}

    def combinational(self, name):
        master = self.instances[name][0]
        outputs = [pin for pin in self.instances[name][1] if pin in OUTPUT_PINS]
        return all(pin in self.functions.get(master, {}) and "I" not in self.functions[master][pin]
                   for pin in outputs) and "sram" not in master

    def register_output(self, prefix):
        found = [pins["Q"] for name, (master, pins) in self.instances.items()
                 if name.startswith(prefix + "$") and "Q" in pins]
        if len(found) != 1:
            sys.exit(f"close_term: register {prefix} has {len(found)} outputs")
        return found[0]

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves[net] = self.random.getrandbits(WIDTH)
        return self.leaves[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b1":
            return self.mask
        if net == "1'b0":
            return 0
        if net not in self.driver or not self.combinational(self.driver[net][0]):
            return self.leaf(net)
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS or input_pin in SUPPLY_PINS:
                continue
            inputs[input_pin] = self.value(self.overrides.get((name, input_pin), input_net))
        result = self.evaluate(self.functions[master][pin], inputs)
        self.values[net] = result
        return result

    def evaluate(self, function, inputs):
        tokens = re.findall(r"\w+|[!&|^()]", function)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def primary():
            token = take()
            if token == "!":
                return self.mask ^ primary()
            if token == "(":
                result = either()
                take()
                return result
            if token in ("0", "1"):
                return self.mask if token == "1" else 0
            return inputs[token]

        def both():
            result = primary()
            while peek() not in (None, "|", "^", ")"):
                if peek() == "&":
                    take()
                result &= primary()
            return result

        def differ():
            result = both()
            while peek() == "^":
                take()
                result ^= both()
            return result

        def either():
            result = differ()
            while peek() == "|":
                take()
                result |= differ()
            return result

        return either()

    def non_buffer_driver(self, net):
        chain = []
        while net in self.driver:
            name, pin = self.driver[net]
            chain.append(name)
            if not BUFFER.search(self.instances[name][0]):
                return name, chain
            net = self.instances[name][1]["A"]
        return None, chain

    def load_count(self, net):
        return len(self.loads[net])


def lane_plan(netlist, lane):
    pipe = f"g_lane[{lane}].u_well_pipe."
    mask = netlist.mask
    newer = netlist.value(netlist.register_output(pipe + "s3_bypass_newer"))
    older = netlist.value(netlist.register_output(pipe + "s3_bypass_older"))
    word = {}
    for name, bit in WORD_BITS.items():
        newer_bit = netlist.value(netlist.register_output(f"{pipe}bypass_newer_word[{bit}]"))
        older_bit = netlist.value(netlist.register_output(f"{pipe}bypass_older_word[{bit}]"))
        read_bit = netlist.value(netlist.register_output(f"{pipe}read_word[{bit}]"))
        word[name] = (newer & newer_bit) | (~newer & mask & ((older & older_bit) | (~older & mask & read_bit)))

    # Conjunctions of word literals, to name what each input of the term's gates computes
    conjunctions = {}
    for signs in itertools.product((None, False, True), repeat=len(WORD_BITS)):
        value = mask
        literals = []
        for name, sign in zip(WORD_BITS, signs):
            if sign is None:
                continue
            value &= word[name] if sign else mask ^ word[name]
            literals.append(name if sign else "!" + name)
        if literals:
            conjunctions.setdefault(value, tuple(literals))

    term = (word["open"] & word["fill2"] & word["fill1"] & (mask ^ word["fill0"])
            & word["pages2"] & word["pages1"] & word["pages0"])

    # The gate of the term: one whose output is the term, or else one with a group of inputs whose conjunction is the
    # term, as the A inputs of an a41oi (lane 2 of the netlist without constant registers)
    gates = [name for name in netlist.instances if netlist.combinational(name)
             and any(pin in ("X", "Y") and netlist.value(net) in (term, mask ^ term)
                     for pin, net in netlist.instances[name][1].items())]
    group = None
    if not gates:
        found = []
        for name, (master, pins) in netlist.instances.items():
            if not netlist.combinational(name):
                continue
            inputs = sorted(pin for pin in pins if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS)
            if len(inputs) > 6:
                continue
            values = {pin: netlist.value(pins[pin]) for pin in inputs}
            for size in range(2, len(inputs) + 1):
                subsets = [subset for subset in itertools.combinations(inputs, size)
                           if functools.reduce(lambda a, b: a & b, (values[pin] for pin in subset)) == term]
                if subsets:
                    found.extend((name, subset) for subset in subsets)
                    break
        if len(found) != 1:
            sys.exit(f"close_term: lane {lane}: no gate computes the eight-page term, and {len(found)} gates have a"
                     f" group of inputs that does: {found}")
        gate, group = found[0]
    elif len(gates) != 1:
        sys.exit(f"close_term: lane {lane}: {len(gates)} gates compute the eight-page term: {gates}")
    else:
        gate = gates[0]

    # Pins that carry pages bits alone take pages == 7 || pool_low, or its complement. A factor that mixes pages bits
    # with others is followed into its gate, which must feed nothing else.
    positive = []
    negative = []
    pages_nets = {}

    def visit(name, only=None):
        master, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin in SUPPLY_PINS or (only is not None and pin not in only):
                continue
            value = netlist.value(net)
            pages_only = lambda literals: all(literal in PAGES for literal in literals)
            if pages_only(conjunctions.get(value, ("-",))):
                positive.append((name, pin))
                if len(conjunctions[value]) == 1:
                    pages_nets.setdefault(conjunctions[value][0], net)
                continue
            if pages_only(conjunctions.get(mask ^ value, ("-",))):
                negative.append((name, pin))
                continue
            literals = conjunctions.get(value, conjunctions.get(mask ^ value))
            if literals is None:
                sys.exit(f"close_term: lane {lane}: {name}/{pin} is no product of word bits")
            if not any(literal.lstrip("!") in PAGES for literal in literals):
                continue
            inner, chain = netlist.non_buffer_driver(net)
            if inner is None or not netlist.combinational(inner):
                sys.exit(f"close_term: lane {lane}: {name}/{pin} mixes pages bits with others and has no gate")
            for link in chain:
                out = [n for p, n in netlist.instances[link][1].items() if p in OUTPUT_PINS][0]
                if netlist.load_count(out) != 1:
                    sys.exit(f"close_term: lane {lane}: {link} mixes pages bits with others and has other loads")
            visit(inner)

    visit(gate, group)

    # A positive net of each pages bit, found among the gates' inputs or the bypass mux outputs
    for name in PAGES:
        if name in pages_nets:
            continue
        carriers = [net for net, value in netlist.values.items() if value == word[name] and net in netlist.driver
                    and not BUFFER.search(netlist.instances[netlist.driver[net][0]][0])]
        if not carriers:
            sys.exit(f"close_term: lane {lane}: no net carries {name}")
        pages_nets[name] = carriers[0]

    # Check: with the pins moved, the gate gives open && fill == 6 && (pages == 7 || pool_low)
    pool_low = netlist.random.getrandbits(WIDTH)
    all_pages = word["pages2"] & word["pages1"] & word["pages0"]
    early = all_pages | pool_low
    netlist.values["eco1_check_high"] = early
    netlist.values["eco1_check_low"] = mask ^ early
    for name, pin in positive:
        netlist.overrides[(name, pin)] = "eco1_check_high"
    for name, pin in negative:
        netlist.overrides[(name, pin)] = "eco1_check_low"
    saved = netlist.values
    netlist.values = {net: value for net, value in saved.items() if net in netlist.leaves or net.startswith("eco1_")}
    gate_net = [net for pin, net in netlist.instances[gate][1].items() if pin in ("X", "Y")][0]
    result = netlist.value(gate_net)
    wanted = word["open"] & word["fill2"] & word["fill1"] & (mask ^ word["fill0"]) & early
    if group is None:
        expected = (wanted, mask ^ wanted)
    else:
        # The gate as it would be with its group's conjunction replaced by the early close, the rest as it is
        netlist.overrides = {(gate, pin): ("eco1_check_wanted" if pin == group[0] else "1'b1") for pin in group}
        netlist.values = {net: value for net, value in saved.items() if net in netlist.leaves}
        netlist.values["eco1_check_wanted"] = wanted
        expected = (netlist.value(gate_net),)
    netlist.overrides = {}
    netlist.values = saved
    if result not in expected:
        sys.exit(f"close_term: lane {lane}: moving the pages pins of {gate} does not give the early close")

    driver = {name: netlist.driver[pages_nets[name]] for name in PAGES}
    return gate, positive, negative, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    lines = []
    for lane in range(4):
        gate, positive, negative, driver = lane_plan(netlist, lane)
        pins = lambda items: " ".join(f"{{{name} {pin}}}" for name, pin in items)
        pages = " ".join(f"{{{driver[name][0]} {driver[name][1]}}}" for name in PAGES)
        lines.append(f"dict set close_term {lane} [dict create gate {{{gate}}} positive {{{pins(positive)}}} "
                     f"negative {{{pins(negative)}}} pages {{{pages}}}]")
        print(f"close_term: lane {lane}: {gate}, pins {positive} and inverted {negative}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
