#!/usr/bin/env python3
"""Partition outline from the synthesized netlist."""

import argparse
import math
import re
import sys
from collections import Counter

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# Side-by-side buffer SRAMs with their halos and a logic channel between them
MACRO_COLUMNS = 2
MIN_CHANNEL = 100.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def read_instances(netlist_path):
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    masters = Counter()
    with open(netlist_path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                masters[match.group(1)] += 1
    return masters


def scan_twin(master, sizes):
    # Every flop becomes its scan twin before placement, so it is sized as one here
    twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
    return twin if twin != master and twin in sizes else master


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--margin", type=float, default=10.08, help="die edge to core, um")
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_instances(args.netlist)
    if not masters:
        sys.exit(f"floorplan.py: no cells found in {args.netlist}")
    missing = sorted(name for name in masters if name not in sizes)
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(missing)}")

    # Count cells, leaving out the buffers that the flow removes
    counts = Counter()
    areas = Counter()
    macro_widths = []
    for master, count in masters.items():
        if master.startswith("RM_IHPSG13_"):
            kind = "macro"
            macro_widths += [sizes[master][0]] * count
        elif master.startswith("sg13g2_buf_"):
            kind = "buffer"
        elif master.startswith("sg13g2_df"):
            kind = "flop"
        elif master.startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")):
            kind = "tie"
        else:
            kind = "logic"
        placed = scan_twin(master, sizes) if kind == "flop" else master
        width, height = sizes[placed]
        counts[kind] += count
        if kind != "buffer":
            areas[kind] += count * width * height

    # Size a square-ish core at the target utilization
    cell_area = areas["logic"] + areas["flop"] + areas["tie"]
    total_area = cell_area + areas["macro"]
    side = math.sqrt(total_area / (args.utilization / 100.0))
    widest = sorted(macro_widths, reverse=True)[:MACRO_COLUMNS]
    min_width = sum(widest) + 2 * args.halo + MIN_CHANNEL
    core_width = snap_up(max(side, min_width), SITE_WIDTH)
    core_height = snap_up(total_area / (args.utilization / 100.0) / core_width, ROW_HEIGHT)
    utilization = 100.0 * total_area / (core_width * core_height)

    # Rows start on a whole row height from the die's origin
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

    lines = [
        f"logic cells          {counts['logic']:8d}  {areas['logic']:12.0f} um2",
        f"flops (as scan)      {counts['flop']:8d}  {areas['flop']:12.0f} um2",
        f"tie cells            {counts['tie']:8d}  {areas['tie']:12.0f} um2",
        f"buffers left out     {counts['buffer']:8d}",
        f"macros               {counts['macro']:8d}  {areas['macro']:12.0f} um2",
        f"core                 {core_width:.2f} x {core_height:.2f} um",
        f"die                  {die[2]:.2f} x {die[3]:.2f} um",
        f"utilization          {utilization:.1f} %",
    ]
    print("\n".join(lines), file=sys.stderr)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    def microns(box):
        return " ".join(f"{round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID:.3f}" for value in box)

    print(f"DIE_AREA {microns(die)}")
    print(f"CORE_AREA {microns(core)}")


if __name__ == "__main__":
    main()
