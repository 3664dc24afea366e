#!/usr/bin/env python3
# ============================================================================
# trunk_report.py
# Clock trunk report of a level from its corner sessions
# ============================================================================
#
# Usage: trunk_report.py LEVEL SHARE_LINE_FILE SS_LOG FF_LOG

import re
import sys

LIMIT = 95.0
CORNERS = ("SS", "FF")


def read_session(path):
    nets, layers, shares, insertion, pins, faults = [], [], {}, [], [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, ["%s: %s" % (path, error.strerror)]
    for line in lines:
        words = line.split()
        if line.startswith("Trunk net "):
            nets.append(words[2:])
        elif line.startswith("Trunk layer "):
            layers.append((words[2], words[3], float(words[4])))
        elif line.startswith("Trunk share "):
            clock, count, total, share, span = words[2:7]
            if share == "none":
                faults.append("%s has no routed trunk" % clock)
                continue
            shares[clock] = (int(count), float(total), float(share), span)
        elif line.startswith("Insertion pin "):
            pins.append(words[2:])
        elif line.startswith("Insertion "):
            if words[-1] == "none":
                faults.append("no insertion delay for %s" % " ".join(words[1:-1]))
                continue
            point, corner, clock = words[1:4]
            insertion.append((clock, corner, point) + tuple(float(value) for value in words[4:9]))
    if not shares:
        faults.append("%s: no trunk figures" % path)
    return {"nets": nets, "layers": layers, "shares": shares, "insertion": insertion, "pins": pins}, faults


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: trunk_report.py LEVEL SHARE_LINE_FILE SS_LOG FF_LOG")
    level, share_file = sys.argv[1:3]
    sessions, faults = {}, []
    for corner, path in zip(CORNERS, sys.argv[3:]):
        session, found = read_session(path)
        sessions[corner] = session
        faults += found
    if any(session is None for session in sessions.values()):
        print("Trunk report %s: FAIL, %s" % (level, "; ".join(faults)))
        return 1

    # The wires are the same in both sessions
    main_session = sessions["SS"]
    if main_session["shares"] != sessions["FF"]["shares"]:
        faults.append("trunk figures differ between the sessions")
    for corner in CORNERS:
        for clock in main_session["shares"]:
            if not any(row[0] == clock and row[2] == "registers" for row in sessions[corner]["insertion"]):
                faults.append("no register insertion for %s at %s" % (clock, corner))

    print("Clock trunk report, %s" % level)
    print("=" * len("Clock trunk report, %s" % level))
    print()
    print("The trunk runs from each clock port through buffers and inverters to the")
    print("last net before the registers, macros and partitions. At least %.0f%% of" % LIMIT)
    print("its routed length must lie on the trunk layers. Insertion delays are")
    print("midway between early and late arrival, with the corner's derates and the")
    print("level's SPEF. Skew is the spread from the earliest to the latest pin.")
    print()
    print("1 Trunk wire")
    print("------------")
    print()
    print("%-12s %6s %10s %8s %s" % ("clock", "nets", "um", "share", "layers"))
    for clock, (count, total, share, span) in main_session["shares"].items():
        print("%-12s %6d %10.1f %7.2f%% %s" % (clock, count, total, share, span))
        if share < LIMIT:
            faults.append("%s %.2f%% on %s" % (clock, share, span))
    print()
    print("%-12s %-6s %10s %8s" % ("clock", "layer", "um", "share"))
    for clock, layer, length in main_session["layers"]:
        total = main_session["shares"][clock][1]
        print("%-12s %-6s %10.1f %7.2f%%" % (clock, layer, length, 100.0 * length / total))
    print()
    try:
        share_line = open(share_file).read().strip()
    except OSError:
        share_line = ""
    print("The DEF's centreline lengths, over all clocks together:")
    print()
    print("  " + (share_line or "no figure"))
    if not share_line.startswith("Trunk share %s: PASS" % level):
        faults.append("DEF trunk share %s" % ("failed" if share_line else "missing"))
    print()
    print("2 Insertion delay and skew")
    print("--------------------------")
    print()
    print("%-12s %-6s %-10s %6s %8s %8s %8s %8s" % ("clock", "corner", "pins", "count", "min ps", "mean ps",
                                                    "max ps", "skew ps"))
    for corner in CORNERS:
        for clock, row_corner, point, count, least, mean, most, skew in sessions[corner]["insertion"]:
            print("%-12s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" % (clock, row_corner, point, count, least, mean,
                                                                 most, skew))
    pins = [row for corner in CORNERS for row in sessions[corner]["pins"]]
    if pins:
        print()
        print("%-6s %-12s %-22s %8s" % ("corner", "clock", "partition pin", "ps"))
        for corner, clock, pin, value in pins:
            print("%-6s %-12s %-22s %8s" % (corner, clock, pin, value))
    print()
    print("3 Trunk nets")
    print("------------")
    print()
    print("%-12s %-40s %-28s %-24s %9s %s" % ("clock", "net", "driver", "master", "um", "um by layer"))
    for words in main_session["nets"]:
        clock, net, driver, master, length = words[:5]
        print("%-12s %-40s %-28s %-24s %9s %s" % (clock, net, driver, master, length, " ".join(words[5:])))
    print()

    figures = []
    for clock, (count, total, share, span) in main_session["shares"].items():
        delays = []
        for corner in CORNERS:
            for row in sessions[corner]["insertion"]:
                if row[0] == clock:
                    delays.append("%s %s %.1f ps skew %.1f" % (corner, row[2], row[5], row[7]))
        figures.append("%s %.1f%% of %.0f um on %s, %s" % (clock, share, total, span, ", ".join(delays)))
    verdict = "FAIL" if faults else "PASS"
    print("Trunk report %s: %s, %s%s" % (level, verdict, "; ".join(figures),
                                         ("; " + "; ".join(faults)) if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
