#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder
# ============================================================================
#
# Usage: handoff_manifest.py HANDOFF LEVEL=STALE_STAMPS...
# STALE_STAMPS is "none" or the comma-separated stamps of the level that no
# longer hold this commit's hash.

import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("broom_lf", "lf_engine")
KINDS = [
    (r"^(\w+)\.gds$", "GDS, merged", "-"),
    (r"^(\w+)_pg\.v$", "netlist with supply pins", "-"),
    (r"^(\w+)\.v$", "netlist", "-"),
    (r"^(\w+)\.spef$", "parasitics", "all corners"),
    (r"^(\w+)_(func|shift)\.sdc$", "constraints", None),
    (r"^(\w+)\.lef$", "LEF abstract", "-"),
    (r"^(\w+)_(SS|TT|FF)\.lib$", "Liberty timing view", None),
    (r"^(\w+)_(SS|TT|FF)\.clock$", "mean register clock arrival", None),
    (r"^(\w+)_scan_chains\.txt$", "scan chains", "-"),
    (r"^(\w+)_trunk_report\.txt$", "clock trunk report", "SS, FF"),
]

NOTES = """\
Notes
-----

The commit is the one checked out when the folder was gathered. A level
whose stamps no longer hold that commit's hashes is listed below, with the
stages whose inputs have changed since they ran, so its layout views (GDS,
netlists, SPEF, and the views written from them) come from an earlier
state of the sources.

Sign-off extracts parasitics afresh, and ASAP7 has one set of RC rules, so
its slow, typical and fast corners all use the same wires. The flow also
writes one SPEF a level, from the final stage, and that file serves every
corner here. It leaves out the resistance of the cut layers.

Each SDC was read by the timer with the mode and the slow corner's role
set as sign-off sets them, with the final parasitics, and written out
whole. Its port delays count from the clock pin of the register nearest
the mean clock arrival at SS (-reference_pin), and its late cell derate
includes the slow corner's aging (1.09). Sign-off times FF without aging
(late cell derate 1.05).

The Liberty views are written one corner a session, without input
drivers, from the final database and its SPEF. Path exceptions with
-through or -to are not carried into them, so the top's views are tighter
than its SDC on those paths. The partition's clock files give the mean
register clock arrival against the transition at its clock port.

The scan chain lists run from each scan_in bit to its scan_out bit. Rows
with order "-" are repeaters, and at the top the partitions' chains appear
as one row each, to be joined with the partition's own list.
"""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(("git",) + arguments, capture_output=True, text=True, check=True).stdout.rstrip("\n")


def main():
    folder, states = sys.argv[1], dict(argument.split("=", 1) for argument in sys.argv[2:])
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    tag = commit + ("-dirty" if changed else "")
    short = commit[:12] + ("-dirty" if changed else "")

    rows = []
    for name in sorted(os.listdir(folder)):
        for pattern, kind, view in KINDS:
            found = re.match(pattern, name)
            if found and found.group(1) in LEVELS:
                view = view or found.group(2)
                rows.append((name, found.group(1), kind, view, os.path.getsize(os.path.join(folder, name)),
                             digest(os.path.join(folder, name))[:16], short))
                break
        else:
            print("Manifest: FAIL, %s is no hand-off view" % name)
            return 1

    header = ("File", "Level", "View", "Corner or mode", "Bytes", "SHA-256 (first 16)", "Commit")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Broom-LF hand-off", "=================", "",
             "Commit %s" % tag, ""]
    if changed:
        lines += ["The working tree differed from that commit in:", ""]
        lines += ["- %s" % path for path in changed] + [""]
    for level in LEVELS:
        stale = states.get(level, "unknown")
        if stale == "none":
            lines.append("%s: every stamp holds this commit's hash." % level)
        else:
            lines.append("%s: built from earlier sources, stamps %s." % (level, stale.replace(",", ", ")))
    lines += ["", "The table lists every view.", "", rule,
              " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, "", NOTES.rstrip(), "",
              "The read-back record (readback.txt) is added by make handoff-check."]
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("Manifest: %d views in %s, commit %s" % (len(rows), folder, tag))
    return 0


if __name__ == "__main__":
    sys.exit(main())
