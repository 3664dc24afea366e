#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced through a level's netlists
# ============================================================================
#
# Usage: scan_chains.py TOP OUT_DIR NETLIST...
# Writes OUT_DIR/scan_chains.svh (length and inversion of each chain),
# OUT_DIR/scan_dut.svh (the instance under test) and OUT_DIR/netlist.v,
# the netlists without fill, decap and tap cells.

import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
CLOCKS = ("core_clk", "entropy_clk")
HELD_HIGH = ("scan_enable", "test_mode", "core_rst_n", "entropy_rst_n")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return ["const"] * int(expression.split("'")[0])
    found = re.match(r"^(%s)\s*(?:\[(\d+)(?::(\d+))?\])?$" % IDENTIFIER, expression)
    if not found:
        raise ValueError("connection %r" % expression)
    name, high, low = found.groups()
    name = name.strip()
    if high is None:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]
    if low is None:
        return ["%s[%s]" % (name, high)]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def parse(text):
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, _, body = found.groups()
        ports, widths = [], {}
        for declaration in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(%s)\s*;" % IDENTIFIER,
                                       body, re.M):
            kind, high, low, net = declaration.groups()
            net = net.strip()
            if high is not None:
                widths[net] = (int(high), int(low))
            if kind != "wire":
                ports.append((kind, net))
        assigns = [(left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M)]
        instances = []
        for cell in re.finditer(r"^\s*(%s)\s+(%s)\s*\((.*?)\);" % (IDENTIFIER, IDENTIFIER), body, re.M | re.S):
            master, instance, pins = cell.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = dict((pin, expression) for pin, expression in
                               re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", pins, re.S))
            instances.append((master, instance.strip(), connections))
        modules[name] = {"ports": ports, "widths": widths, "assigns": assigns, "instances": instances}
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, top):
    """Leaf cells with their pins on joined nets, named from the top."""
    nets = Nets()
    cells = []

    def walk(name, prefix):
        module = modules[name]
        widths = module["widths"]
        for left, right in module["assigns"]:
            for first, second in zip(expand(left, widths), expand(right, widths)):
                if second != "const":
                    nets.join(prefix + first, prefix + second)
        for master, instance, connections in module["instances"]:
            if master in modules:
                inner = modules[master]
                for pin, expression in connections.items():
                    inner_bits = expand(pin, inner["widths"])
                    for inner_bit, outer_bit in zip(inner_bits, expand(expression, widths)):
                        if outer_bit != "const":
                            nets.join(prefix + instance + "/" + inner_bit, prefix + outer_bit)
                walk(master, prefix + instance + "/")
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = expand(expression, widths)
                    if len(bits) == 1 and bits[0] != "const":
                        pins[pin] = prefix + bits[0]
                cells.append((master, prefix + instance, pins))

    walk(top, "")
    return nets, cells


def trace(modules, top):
    nets, cells = flatten(modules, top)
    loads = {}
    for master, instance, pins in cells:
        for pin, net in pins.items():
            loads.setdefault(nets.find(net), []).append((master, instance, pin, pins))
    widths = modules[top]["widths"]
    outputs = {}
    for bit in expand("scan_out", widths):
        outputs.setdefault(nets.find(bit), []).append(bit)

    def reach(net):
        """Scan inputs and scan outputs that a net reaches through buffers
        and inverters, each with the inversions on the way."""
        found, ports, pending, seen = [], [], [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, inversions) for port in outputs.get(net, [])]
            for master, instance, pin, pins in loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pins, inversions))
                elif PASS_CELL.match(master) and pin == "A" and "Y" in pins:
                    pending.append((nets.find(pins["Y"]), inversions + bool(INVERTER.match(master))))
        return found, ports

    chains, faults, chained = [], [], set()
    for index, bit in enumerate(reversed(expand("scan_in", widths))):
        net, length, inversions, end = nets.find(bit), 0, 0, None
        while length <= 100000:
            found, ports = reach(net)
            if len(found) == 1 and found[0][0] not in chained:
                instance, pins, passed = found[0]
                length += 1
                inversions += passed + 1
                chained.add(instance)
                net = nets.find(pins["QN"])
                continue
            if not found and len(ports) == 1:
                end, passed = ports[0]
                inversions += passed
            else:
                faults.append("chain %d stops after %d flops at %d scan inputs" % (index, length, len(found)))
            break
        if end is not None and end != "scan_out[%d]" % index:
            faults.append("chain %d ends at %s" % (index, end))
        chains.append((length, inversions % 2))
    scan_flops = sum(1 for master, _, _ in cells if SCAN_FLOP.match(master))
    unchained = scan_flops - len(chained)
    if unchained:
        faults.append("%d scan flops on no chain" % unchained)
    return chains, faults, scan_flops


def main():
    top, out_dir, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = "\n".join(open(path).read() for path in netlists)
    modules = parse(text)
    if top not in modules:
        print("Scan chains %s: FAIL, no module %s" % (top, top))
        return 1
    chains, faults, scan_flops = trace(modules, top)

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "netlist.v"), "w") as handle:
        handle.write(PHYSICAL.sub("", text))
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _ in chains))
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(bit) for _, bit in chains))
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as handle:
        connections = []
        for kind, port in modules[top]["ports"]:
            if port in CLOCKS:
                connections.append(".%s(clock)" % port)
            elif port == "scan_in":
                connections.append(".scan_in(scan_in)")
            elif port == "scan_out":
                connections.append(".scan_out(scan_out)")
            elif kind == "input":
                connections.append(".%s(%s)" % (port, "'1" if port in HELD_HIGH else "'0"))
            else:
                connections.append(".%s()" % port)
        handle.write("%s dut (\n  %s\n);\n" % (top, ",\n  ".join(connections)))

    lengths = [length for length, _ in chains]
    print("Scan chains %s: %s, %d chains of %d to %d flops, %d inverting, %d scan flops%s" % (
        top, "FAIL" if faults else "PASS", len(chains), min(lengths), max(lengths),
        sum(bit for _, bit in chains), scan_flops, (", " + "; ".join(faults[:4])) if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
