#!/usr/bin/env python3
# ============================================================================
# trunk_share.py
# Clock trunk wire on the trunk layers of a level
# ============================================================================

import re
import sys
from collections import defaultdict

LIMIT = 0.95
TRUNK_LAYERS = {"lf_engine": ("M5", "M6"), "broom_lf": ("M6", "M7")}
CLOCK_PORTS = ("core_clk", "entropy_clk")
MACRO = re.compile(r"^(fakeram|lf_engine)")
REGISTER = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")


def read_def(path):
    """Component masters, and each net's pins and routed length by layer."""
    masters = {}
    pins = defaultdict(list)
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    text = open(path).read()

    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]

    for statement in section("NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if not re.fullmatch(r"-?\d+|\*", inst):
                pins[net].append((inst, pin))
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*((?:\s*\([^)]*\))+)", statement):
            last = None
            for point in re.findall(r"\(([^)]*)\)", points):
                values = point.split()
                if len(values) < 2:
                    continue
                if last is None:
                    last = [0.0 if v == "*" else float(v) for v in values[:2]]
                    continue
                here = [last[k] if values[k] == "*" else float(values[k]) for k in range(2)]
                lengths[net][layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
                last = here
    return masters, pins, lengths


def trunk_nets(masters, pins):
    """Nets from the clock ports through repeaters, up to nets that reach a
    register or macro clock pin. Clock gates end the trunk."""
    by_inst = defaultdict(list)
    for net, connections in pins.items():
        for inst, pin in connections:
            by_inst[inst].append((pin, net))

    pending = [net for net, connections in pins.items()
               if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in connections)]
    seen = set()
    trunk = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = False
        for inst, pin in pins[net]:
            master = masters.get(inst, "")
            if MACRO.match(master) or (REGISTER.match(master) and pin == "CLK"):
                leaf = True
            elif REPEATER.match(master) and pin == "A":
                pending.extend(other for other_pin, other in by_inst[inst] if other_pin == "Y")
        if not leaf:
            trunk.append(net)
    return trunk


def main():
    arguments = sys.argv[1:]
    layers = None
    if "--layers" in arguments:
        index = arguments.index("--layers")
        layers = tuple(arguments[index + 1].split("-"))
        del arguments[index:index + 2]
    if len(arguments) != 2 or arguments[0] not in TRUNK_LAYERS:
        sys.exit("usage: trunk_share.py lf_engine|broom_lf LAYOUT.def [--layers LOW-HIGH]")
    level, path = arguments
    low, high = layers or TRUNK_LAYERS[level]

    try:
        masters, pins, lengths = read_def(path)
    except OSError as error:
        print("Trunk share %s: FAIL, %s" % (level, error))
        return 1

    trunk = trunk_nets(masters, pins)
    by_layer = defaultdict(float)
    for net in trunk:
        for layer, length in lengths[net].items():
            by_layer[layer] += length
    total = sum(by_layer.values())
    if not trunk or total == 0:
        print("Trunk share %s: FAIL, no routed trunk net found in %s" % (level, path))
        return 1

    levels = range(int(low[1:]), int(high[1:]) + 1)
    on_trunk = sum(length for layer, length in by_layer.items() if int(layer[1:]) in levels)
    share = on_trunk / total
    verdict = "PASS" if share >= LIMIT else "FAIL"
    spread = ", ".join("%s %.0f" % (layer, by_layer[layer]) for layer in sorted(by_layer))
    print("Trunk share %s: %s, %.1f%% of %.0f um on %s-%s (at least %.0f%%), %d nets; um by layer: %s"
          % (level, verdict, 100 * share, total, low, high, 100 * LIMIT, len(trunk), spread))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
