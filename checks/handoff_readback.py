#!/usr/bin/env python3
# ============================================================================
# handoff_readback.py
# Verdict and record of the hand-off read-back
# ============================================================================
#
# Usage: handoff_readback.py HANDOFF LOG_DIR
# Judges the session logs of make handoff-check, reads the text views
# itself and writes HANDOFF/readback.txt.

import os
import re
import sys

LEVELS = ("lf_engine", "broom_lf")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
BLOCKS = {"broom_lf": ("lf_engine",)}


def log_text(log_dir, name):
    try:
        return open(os.path.join(log_dir, name + ".log"), errors="replace").read()
    except OSError:
        return ""


def exited(text):
    found = re.findall(r"^Exit (\d+)$", text, re.M)
    return found and found[-1] == "0"


def warnings(text):
    return [line.strip() for line in text.splitlines() if re.search(r"\bwarning\b|\berror\b", line, re.I)]


def main():
    folder, log_dir = sys.argv[1:3]
    rows = []

    def record(view, level, reader, passed, detail):
        rows.append((view, level, reader, "PASS" if passed else "FAIL", detail))

    for level in LEVELS:
        text = log_text(log_dir, "pair_" + level)
        slacks = re.findall(r"^Pair: \S+ (\S+) slack (\S+) ps", text, re.M)
        placed = re.search(r"^Pair: \S+ placed twice, (.*)$", text, re.M)
        passed = exited(text) and "Pair: %s PASS" % level in text and len(slacks) == len(CORNERS)
        detail = "; ".join(["placed twice, %s" % placed.group(1)] if placed else []) or "not placed"
        if slacks:
            detail += "; slack between copies " + ", ".join("%s %s ps" % pair for pair in slacks)
        if not passed:
            detail += "; " + "; ".join(warnings(text)[-2:] or ["session did not finish"])
        record("%s.lef, %s_{SS,TT,FF}.lib" % (level, level), level, "layout tool, two placed copies", passed, detail)

        for mode in MODES:
            text = log_text(log_dir, "view_%s_%s" % (level, mode))
            spef = re.search(r"^View: \S+ SPEF, (\d+) loaded drivers unannotated \((\d+) in all\), (\d+) in part", text, re.M)
            if mode == MODES[0]:
                annotated = bool(spef) and spef.group(1) == "0" and spef.group(3) == "0" and exited(text)
                record("%s.spef on %s.v" % (level, level), level, "layout tool", annotated,
                       "%s loaded drivers unannotated (%d with no load), %s in part"
                       % (spef.group(1), int(spef.group(2)) - int(spef.group(1)), spef.group(3)) if spef else "not read")
            start = text.find("View: reading %s %s SDC" % (level, mode))
            end = text.find("View: %s %s SDC read" % (level, mode))
            unmatched = warnings(text[start:end]) if start >= 0 and end > start else ["SDC not read"]
            summary = re.search(r"^View: \S+ %s, (.*)$" % mode, text, re.M)
            sdc_text = open(os.path.join(folder, "%s_%s.sdc" % (level, mode)), errors="replace").read() \
                if os.path.exists(os.path.join(folder, "%s_%s.sdc" % (level, mode))) else ""
            sourced = re.findall(r"^\s*source\b.*$", sdc_text, re.M)
            passed = exited(text) and not unmatched and not sourced and bool(summary)
            detail = summary.group(1) if summary else "no timing after the SDC"
            if unmatched or sourced:
                detail += "; " + "; ".join((unmatched + sourced)[:3])
            record("%s_%s.sdc on %s.v" % (level, mode, level), level, "layout tool", passed, detail)

        text = log_text(log_dir, "gds_" + level)
        line = re.search(r"^GDS %s: (.*)$" % level, text, re.M)
        record("%s.gds" % level, level, "KLayout", exited(text) and bool(line) and line.group(1).startswith("PASS"),
               line.group(1) if line else "not read")

        chains = os.path.join(folder, "%s_scan_chains.txt" % level)
        counts, flops, faults = {}, 0, []
        try:
            for number, line in enumerate(open(chains)):
                words = line.split()
                if number == 0:
                    if words[:3] != ["chain", "clock", "order"]:
                        faults.append("no header")
                    continue
                if len(words) != 8:
                    faults.append("line %d has %d fields" % (number + 1, len(words)))
                    break
                counts.setdefault(int(words[0]), 0)
                if words[2] != "-":
                    counts[int(words[0])] += 1
                    flops += words[4].startswith("SDF")
        except (OSError, ValueError) as error:
            faults.append(str(error))
        if not counts or sorted(counts) != list(range(len(counts))) or 0 in counts.values():
            faults.append("chains missing or empty")
        record("%s_scan_chains.txt" % level, level, "this script", not faults,
               "; ".join(faults) or "%d chains, %d scan flops" % (len(counts), flops))

        report = os.path.join(folder, "%s_trunk_report.txt" % level)
        lines = open(report).read().splitlines() if os.path.exists(report) else []
        last = lines[-1] if lines else ""
        record("%s_trunk_report.txt" % level, level, "this script", last.startswith("Trunk report %s: PASS" % level),
               last.split(": ", 1)[1][:60] + "..." if ": " in last else "no summary line")

    for corner in CORNERS:
        path = os.path.join(folder, "lf_engine_%s.clock" % corner)
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        parsed = [re.fullmatch(r"registers (\d+) slew (\d+) mean (-?[0-9.]+)", line) for line in lines]
        passed = len(parsed) == 5 and all(parsed)
        record("lf_engine_%s.clock" % corner, "lf_engine", "this script", passed,
               "mean %s ps at %s ps transition" % (parsed[0].group(3), parsed[0].group(2)) if passed
               else "not in the expected form")

    header = ("View", "Level", "Read by", "Result", "Detail")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(4)]
    rule = " ".join("=" * width for width in widths) + " " + "=" * 20
    lines = ["Hand-off read-back", "==================", "",
             "Each view of %s was read once in a fresh session." % folder,
             "Session logs are in %s." % log_dir, "", rule,
             " ".join(cell.ljust(width) for cell, width in zip(header, widths + [0])), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths + [0])) for row in rows]
    lines += [rule, "", "Not read back: the DEF, which is not handed off, and the GDS against its LEF or netlist",
              "(sign-off's LVS and DRC judge that)."]
    failed = [row for row in rows if row[3] != "PASS"]
    try:
        with open(os.path.join(folder, "readback.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        failed.append(("readback.txt", "", "", "FAIL", str(error)))
    for row in failed:
        print("Read-back %s: FAIL, %s" % (row[0], row[4]))
    print("Hand-off read-back: %s, %d views read, %d failed" % ("FAIL" if failed else "PASS", len(rows), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
