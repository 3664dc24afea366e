#!/usr/bin/env python3
# ============================================================================
# floorplan_sizes.py
# Partition utilization and top channel widths from DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

# The partition is sized for 56% on its routed layout, which this check reads
UTILIZATION_WINDOW = (0.53, 0.59)
CHANNEL_LIMIT_UM = 10.0
PARTITION = "lf_engine"
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")
SWAPPED = {"E", "W", "FE", "FW"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if found:
        units = float(found.group(1))
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if found:
                name, master, x, y, orientation = found.groups()
                components.append((name, master, int(x) / units, int(y) / units, orientation))
    return rows, components


def outline(master, x, y, orientation, sizes):
    width, height = sizes[master]
    if orientation in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def utilization(rows, components, sizes):
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[3] for row in rows)
    used = 0.0
    for name, master, x, y, orientation in components:
        if UNCOUNTED.match(master):
            continue
        width, height = sizes[master]
        used += width * height
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    return used / core, core_x1 - core_x0, core_y1 - core_y0


def channels(rows, components, sizes):
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    spans = sorted(outline(master, x, y, orientation, sizes)[0::2]
                   for name, master, x, y, orientation in components if master == PARTITION)
    edges = [core_x0]
    for left, right in spans:
        edges += [left, right]
    edges.append(core_x1)
    return len(spans), [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, "broom_lf"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeram*.lef")) + arguments.lef
    label = "Utilization" if arguments.level == PARTITION else "Channels"
    try:
        sizes = lef_sizes(lefs)
        rows, components = read_def(arguments.def_file)
        if not rows or not components:
            raise ValueError("no rows or components in %s" % arguments.def_file)
        if arguments.level == PARTITION:
            share, width, height = utilization(rows, components, sizes)
            least, most = UTILIZATION_WINDOW
            passed = least <= share <= most
            detail = "%.1f%% of a %.1f x %.1f um core, window %.0f-%.0f%%" % (
                100 * share, width, height, 100 * least, 100 * most)
        else:
            count, widths = channels(rows, components, sizes)
            passed = count == 4 and all(0 <= width <= CHANNEL_LIMIT_UM for width in widths)
            detail = "%d partitions, channels %s um west to east, at most %.0f um" % (
                count, " ".join("%.2f" % width for width in widths), CHANNEL_LIMIT_UM)
    except (OSError, ValueError, KeyError) as error:
        print("%s %s: FAIL, %s" % (label, arguments.level, error))
        return 1

    print("%s %s: %s, %s" % (label, arguments.level, "PASS" if passed else "FAIL", detail))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
