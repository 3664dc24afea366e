#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in a level's netlist or DEF
# ============================================================================

import re
import sys
from collections import Counter

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_of_def(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.append(found.group(1))
    return masters


def masters_of_verilog(path):
    text = open(path).read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|\w+)\s+\S+\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    try:
        masters = masters_of_def(path) if path.endswith(".def") else masters_of_verilog(path)
    except OSError as error:
        print("SLVT share: FAIL, %s" % error)
        return 1

    flavors = Counter()
    for master in masters:
        found = KIT_CELL.search(master)
        if found and not PHYSICAL.match(master):
            flavors[found.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print("SLVT share: FAIL, no kit cells in %s" % path)
        return 1

    share = flavors["SL"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print("SLVT share: %s, %d of %d cells SLVT (%.1f%%, LVT %.1f%%), at most %.0f%%, %s"
          % (verdict, flavors["SL"], cells, 100 * share, 100 * flavors["L"] / cells, 100 * LIMIT, path))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
