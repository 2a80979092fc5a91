#!/usr/bin/env python3
# ============================================================================
# net_functions.py : nets of a netlist that compute given decodes
# ============================================================================
"""Usage: python3 eco/net_functions.py NETLIST.v LIBERTY.lib [--words N]

Simulates the combinational logic of the flat netlist for random register
values and prints, for each decode below, the nets whose response equals it
or its complement. The address bits are drawn mostly zero, so that the
decodes of low addresses occur often enough to tell nets apart. A match is a
candidate only: the equivalence checks of the sign-off prove the patch."""

import argparse
import re
import sys

import numpy

REGISTERS = "u_core.u_regs."
ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def braced(text, start):
    depth = 1
    index = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = braced(text, cell.end())
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = braced(body, pin.end())
            if re.search(r'direction\s*:\s*"?output', pin_body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
        sequential = re.search(r'\b(ff|latch)\s*\(', body) is not None
        cells[cell.group(1)] = (outputs, sequential)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    return name.lstrip("\\").strip()


def read_netlist(path, cells):
    text = open(path).read()
    start = re.search(r"^module\s+rcc_top\b", text, re.M)
    if not start:
        sys.exit("net_functions: no module rcc_top in %s" % path)
    text = text[start.start():text.index("endmodule", start.start())]
    drivers = {}
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, _, connections = instance.groups()
        if master not in cells:
            continue
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", connections)}
        outputs, sequential = cells[master]
        for pin, function in outputs.items():
            if pin in pins:
                drivers[pins[pin]] = (function, pins, sequential)
    return drivers


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, drivers, words, seed):
        self.drivers = drivers
        self.words = words
        self.random = numpy.random.default_rng(seed)
        self.values = {}

    def free(self, net):
        # Address bits above 1 are one in 8% of the samples
        match = re.match(re.escape(REGISTERS) + r"access_address\[(\d+)\]$", net)
        share = 0.08 if match and int(match.group(1)) >= 2 else 0.5
        bits = self.random.random((self.words, 64)) < share
        return numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(self.words)

    def value(self, net):
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(name)
            function = driver[0] if driver else None
            if driver is None or driver[2] or function is None:
                self.values[name] = self.free(name)
                stack.pop()
                continue
            if function in ("0", "1"):
                self.values[name] = numpy.full(self.words, ALL if function == "1" else 0, numpy.uint64)
                stack.pop()
                continue
            pins = driver[1]
            inputs = set(re.findall(r"[A-Za-z_]\w*", function))
            if not inputs <= set(pins):
                # An internal state, such as a clock gate's latch
                self.values[name] = self.free(name)
                stack.pop()
                continue
            missing = [pins[pin] for pin in inputs if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            self.values[name] = eval(expression, {}, {pin: self.values[pins[pin]] for pin in inputs}) & ALL
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Decodes
# ----------------------------------------------------------------------------
def decodes(simulator):
    register = lambda name: simulator.value(REGISTERS + name)
    address = [register("access_address[%d]" % bit) for bit in range(15)]

    def equal(low, high, value):
        result = numpy.full(simulator.words, ALL, numpy.uint64)
        for bit in range(low, high + 1):
            result &= address[bit] if (value >> (bit - low)) & 1 else ~address[bit]
        return result

    execute = register("access_step[0]") & ~register("access_step[1]")
    write = register("access_write")
    return {
        "write in its execute step": execute & write,
        "read in its execute step": execute & ~write,
        "address bits 14:7 all zero": equal(7, 14, 0),
        "address bits 6:0 equal 3": equal(0, 6, 3),
        "address bits 2:0 equal 1": equal(0, 2, 1),
        "address bits 6:3 all zero": equal(3, 6, 0),
    }


def main():
    parser = argparse.ArgumentParser(description="Nets that compute the decodes of metal revision 0x02")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--words", type=int, default=256, help="64-sample words to simulate")
    args = parser.parse_args()

    drivers = read_netlist(args.netlist, read_liberty(args.liberty))
    simulator = Simulator(drivers, args.words, seed=1)
    by_response = {}
    for net in drivers:
        by_response.setdefault(simulator.value(net).tobytes(), []).append(net)

    missing = 0
    for name, response in decodes(simulator).items():
        equal = by_response.get(response.tobytes(), [])
        inverse = by_response.get((~response & ALL).tobytes(), [])
        print("%-28s equal: %s; inverse: %s" % (name, " ".join(equal[:4]) or "none",
                                                 " ".join(inverse[:4]) or "none"))
        missing += not (equal or inverse)
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
