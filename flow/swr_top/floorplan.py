#!/usr/bin/env python3
# Top level floorplan

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

CHANNEL = 30.0
STRIP = 20.0
SPINE_MIN = 300.0
SPINE_UTILISATION = 0.5

# The crossbar's request, character and grant buses run the spine's full length, and only Metal3 and Metal5 run
# across it, 4.76 tracks a micron. Routed in a spine of 521.64 um, they crossed its busiest cut (x = 1,450 um) 2,033
# times, 82% of the tracks, and the detailed router left 9,030 of its 9,140 markers in the spine (run
# swr_top_route_21). Size it so that they take 60%, which leaves the rest to the local nets and the grid's vias.
SPINE_CROSSING_NETS = 2033
HORIZONTAL_TRACKS_PER_UM = 2 / 0.42
SPINE_CROSSING_SHARE = 0.6
FOOT = 300.0

CORE_INSET = 1.0

STRAP_WIDTH = 2.2
STRAP_SPACING = 5.0
STRAP_PITCH = 75.6


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_outline(lef_path):
    text = Path(lef_path).read_text()
    macro = re.search(r"MACRO\s+swr_port_group\b(.*?)END\s+swr_port_group", text, re.S)
    if not macro:
        raise SystemExit(f"{lef_path}: no MACRO swr_port_group")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise SystemExit(f"{lef_path}: swr_port_group has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_cell_area(stat_path):
    text = Path(stat_path).read_text()
    area = re.search(r"Chip area for top module '\\swr_top':\s+([\d.]+)", text)
    if not area:
        raise SystemExit(f"{stat_path}: no chip area for swr_top")
    return float(area.group(1))


def paired_straps(centre, pitch, core_origin):
    """Offset from the core's edge of the first strap, so that a VDD and VSS pair is centred on the coordinate."""
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    return snap((centre - pair / 2 - core_origin) % pitch, GRID)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="partition abstract")
    parser.add_argument("--synth-stat", help="synthesis statistics of the top, for the spine height")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    # Read the partition outline
    width, height = read_outline(args.lef)
    print(f"Partition outline {width:.2f} x {height:.2f} um")

    # Start the right column on the vertical tracks, so that the partition's pins stay on them
    right_column = snap_down(width + CHANNEL, SITE_WIDTH)
    channel = round(right_column - width, 3)
    arm = round(right_column + width, 3)

    # Size the spine for the buses across its middle and for the top's own cells
    spine = max(SPINE_MIN, SPINE_CROSSING_NETS / (HORIZONTAL_TRACKS_PER_UM * SPINE_CROSSING_SHARE))
    print(f"Spine of {spine:.0f} um for {SPINE_CROSSING_NETS} nets across its middle")
    if args.synth_stat:
        cell_area = read_cell_area(args.synth_stat)
        spine = max(spine, cell_area / (SPINE_UTILISATION * arm))
        print(f"Top cell area {cell_area:.0f} um2, {100 * cell_area / (arm * spine):.1f}% of the spine")
    spine = snap_up(spine, ROW_HEIGHT)

    # Left arm and notch, so that the notch is a quarter of the bounding box
    foot_height = FOOT
    total_height = round(2 * STRIP + 2 * height + spine, 3)
    notch = snap_up(arm * total_height / (3 * total_height - 4 * foot_height), SITE_WIDTH)
    total_width = round(arm + notch, 3)
    die_area = total_width * total_height - notch * (total_height - foot_height)
    notch_share = notch * (total_height - foot_height) / (total_width * total_height)
    print(f"Left arm a = {arm:.2f} um, height H = {total_height:.2f} um, spine {spine:.2f} um")
    print(f"Notch u = {notch:.2f} um ({100 * notch_share:.2f}% of {total_width:.2f} x {total_height:.2f} um)")
    print(f"Die area {die_area / 1e6:.3f} mm2")

    # Partitions, spine and channels
    spine_bottom = round(STRIP + height, 3)
    spine_top = round(spine_bottom + spine, 3)
    partitions = {
        0: (0.0, STRIP, "R0"),
        1: (right_column, STRIP, "R0"),
        2: (0.0, spine_top, "MX"),
        3: (right_column, spine_top, "MX"),
    }
    spine_box = (0.0, spine_bottom, arm, spine_top)
    channels = [(width, STRIP, right_column, spine_bottom),
                (width, spine_top, right_column, round(total_height - STRIP, 3))]

    # Arbiter and plane regions: each group's quarter of the spine, of which regions.tcl takes a band along its edge
    spine_middle = round(spine_bottom + snap(spine / 2, ROW_HEIGHT), 3)
    regions = {
        0: (0.0, spine_bottom, width, spine_middle),
        1: (right_column, spine_bottom, arm, spine_middle),
        2: (0.0, spine_middle, width, spine_top),
        3: (right_column, spine_middle, arm, spine_top),
    }

    # Grid straps: TopMetal1 pairs centred in the channel, TopMetal2 pairs centred in both edge strips
    tm1_pitch = snap((width + channel / 2) / round((width + channel / 2) / STRAP_PITCH), 2 * GRID)
    tm1_offset = paired_straps(width + channel / 2, tm1_pitch, snap_up(CORE_INSET, SITE_WIDTH))
    tm2_span = total_height - STRIP
    tm2_pitch = snap(tm2_span / round(tm2_span / STRAP_PITCH), 2 * GRID)
    tm2_offset = paired_straps(STRIP / 2, tm2_pitch, snap_up(CORE_INSET, ROW_HEIGHT))

    # Die and core. The die is the L. The core, which holds the rows, is the left arm, because this OpenROAD's
    # global placer diverges on placement regions when both die and core are L-shaped. The foot gets its grid from
    # straps that may leave the core.
    die_points = [0, 0, total_width, 0, total_width, foot_height, arm, foot_height, arm, total_height, 0, total_height]
    core_points = [CORE_INSET, CORE_INSET, arm - CORE_INSET, CORE_INSET, arm - CORE_INSET, total_height - CORE_INSET,
                   CORE_INSET, total_height - CORE_INSET]

    def polygon(points):
        return " ".join(f"{round(point, 3):g}" for point in points)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    make_text = f"export DIE_AREA = {polygon(die_points)}\nexport CORE_AREA = {polygon(core_points)}\n"

    def box(values):
        return "{" + " ".join(f"{value:g}" for value in values) + "}"

    tcl = [
        f"set floorplan(arm) {arm:g}",
        f"set floorplan(height) {total_height:g}",
        f"set floorplan(spine) {box(spine_box)}",
        f"set floorplan(channels) {{{' '.join(box(band) for band in channels)}}}",
        f"set floorplan(tm1_pitch) {tm1_pitch:g}",
        f"set floorplan(tm1_offset) {tm1_offset:g}",
        f"set floorplan(tm2_pitch) {tm2_pitch:g}",
        f"set floorplan(tm2_offset) {tm2_offset:g}",
        f"set floorplan(strap_width) {STRAP_WIDTH:g}",
        f"set floorplan(strap_spacing) {STRAP_SPACING:g}",
    ]
    for group, (x, y, orientation) in partitions.items():
        tcl.append(f"set floorplan(group{group}) {{{x:g} {y:g} {orientation}}}")
        tcl.append(f"set floorplan(region{group}) {box(regions[group])}")
    tcl_text = "\n".join(tcl) + "\n"

    # Write only what changed, so that make redoes no stage for nothing
    for name, text in (("floorplan.mk", make_text), ("floorplan.tcl", tcl_text)):
        path = out / name
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
            print(f"Wrote {path}")
        else:
            print(f"{path} is unchanged")

    print(f"Partitions at {', '.join(f'group{g} ({x:g}, {y:g}) {o}' for g, (x, y, o) in partitions.items())}")
    print(f"Channels {channel:g} um, strips {STRIP:g} um, foot {foot_height:g} um")


if __name__ == "__main__":
    main()
