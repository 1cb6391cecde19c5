#!/usr/bin/env python3
"""Partition utilization and the channels between the partitions at the top."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import read_sizes

PARTITION = "louvar_pg"
COPIES = ["u_pg0", "u_pg1", "u_pg2", "u_pg3"]
UTILIZATION = 0.54
CHANNEL_LIMIT_UM = 12.0
ROW_HEIGHT_UM = 0.27

# The core is sized for 54% of the netlist that enters placement, and the clock tree, hold
# buffers and repair add cells to it later. The final figure is therefore allowed up to 4 points
# above the target and 1 point below it, where a smaller netlist would mean the floorplan is loose.
TOLERANCE_ABOVE = 0.04
TOLERANCE_BELOW = 0.01

# Fill and decap cells are not counted, as in the sign-off placement figure.
NOT_COUNTED = ("FILLER", "DECAP")


class LayoutError(Exception):
    pass


def read_components(path):
    """Units, die, rows and the placed components of a DEF."""
    units = None
    rows = []
    components = {}
    with open(path) as stream:
        in_components = False
        entry = ""
        for line in stream:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif re.match(r"\s*-\s+\S+\s+\S+", entry):
                words = entry.split()
                components[words[1].replace("\\", "")] = (words[2], None, None, None)
            else:
                raise LayoutError(f"{path}: component not understood: {entry.strip()[:80]!r}")
            entry = ""
    if units is None or not rows or not components:
        raise LayoutError(f"{path}: no units, rows or components found")
    return units, rows, components


def utilization(path, sizes):
    units, rows, components = read_components(path)
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + ROW_HEIGHT_UM * units
    core = (x1 - x0) * (y1 - y0) / units ** 2
    used = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            raise LayoutError(f"{path}: size of {master} unknown")
        if x is None:
            raise LayoutError(f"{path}: {name} is not placed")
        width, height = sizes[master]
        used += width * height
    return used / core, core


def channels(path, sizes):
    units, _, components = read_components(path)
    if PARTITION not in sizes:
        raise LayoutError(f"size of {PARTITION} unknown")
    width, height = sizes[PARTITION]
    boxes = []
    for copy in COPIES:
        if copy not in components or components[copy][1] is None:
            raise LayoutError(f"{path}: {copy} is missing or not placed")
        master, x, y, orient = components[copy]
        if master != PARTITION:
            raise LayoutError(f"{path}: {copy} is a {master}")
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x / units, y / units, x / units + across, y / units + up))
    boxes.sort()
    gaps = []
    for west, east in zip(boxes, boxes[1:]):
        gaps.append(east[0] - west[2])
    return boxes, gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [args.partition_lef] + args.macro_lefs
    for path in lefs:
        if not os.path.isfile(path):
            raise LayoutError(f"{path} is missing")
    sizes = read_sizes(lefs)
    failures = 0

    # Partition utilization
    share, core = utilization(args.partition_def, sizes)
    print(f"FIGURE partition_core_um2 {core:.1f}")
    print(f"FIGURE partition_utilization_pct {100 * share:.2f}")
    low, high = UTILIZATION - TOLERANCE_BELOW, UTILIZATION + TOLERANCE_ABOVE
    if not low <= share <= high:
        print(f"FAIL partition utilization {100 * share:.2f}% outside {100 * low:.0f}% to {100 * high:.0f}%")
        failures += 1

    # Channels
    boxes, gaps = channels(args.top_def, sizes)
    for copy, box in zip(COPIES, boxes):
        print(f"  partition at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
    for number, gap in enumerate(gaps):
        print(f"FIGURE channel_{number}_{number + 1}_um {gap:.2f}")
        if gap > CHANNEL_LIMIT_UM or gap < 0:
            print(f"FAIL channel {number} to {number + 1} is {gap:.2f} um, limit 0 to {CHANNEL_LIMIT_UM:.0f} um")
            failures += 1
    print(f"FIGURE channel_max_um {max(gaps):.2f}")

    print(f"CHECK PARTITIONS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, LayoutError) as error:
        print(f"CHECK PARTITIONS ERROR: {error}")
        sys.exit(2)
