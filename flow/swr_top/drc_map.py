#!/usr/bin/env python3
"""Where the detailed router's violations lie on the top level.

Reads the router's report (5_route_drc.rpt) and the floorplan's positions (floorplan.tcl), and prints the count of
violations by area of the die, by layer, in the spine by bands of 5 um counted from the nearer partition edge, and
in the spine by columns of 2 um counted from the nearer pair of TopMetal1 straps, where the floorplan gives them.
Every entry must parse. An empty report reads as no violation, since the router writes nothing then; text that holds no
entry, an unparsed entry or a missing file stops it with an error.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (?P<type>[^\n]+)\n\s*srcs:(?P<srcs>[^\n]*)\n\s*bbox = \((?P<x0>[-\d.]+), "
                   r"(?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)")


def floorplan(path):
    values = {}
    for line in open(path):
        m = re.match(r"set floorplan\((\w+)\) (.*)", line.strip())
        if m:
            values[m.group(1)] = m.group(2).strip("{}")
    spine = [float(v) for v in values["spine"].split()]
    channel = [float(v) for v in values["channels"].split("}")[0].strip("{ ").split()]
    straps = None
    if "tm1_pitch" in values:
        pitch, offset = float(values["tm1_pitch"]), float(values["tm1_offset"])
        span = 2 * float(values["strap_width"]) + float(values["strap_spacing"])
        straps = (pitch, offset, span)
    return spine, channel, straps


def strap_distance(x, straps):
    """Distance along x from the nearest pair of TopMetal1 straps, 0 inside the pair"""
    pitch, offset, span = straps
    phase = (x - offset) % pitch
    if phase <= span:
        return 0.0
    return min(phase - span, pitch - phase)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()
    spine, channel, straps = floorplan(args.floorplan)
    text = open(args.report).read()
    chunks = text.split("violation type: ")[1:]
    if not chunks and text.strip():
        sys.exit(f"drc_map.py: text without a violation entry in {args.report}")
    areas, layers, bands, kinds, columns = (collections.Counter() for _ in range(5))
    for chunk in chunks:
        m = ENTRY.match("violation type: " + chunk)
        if not m:
            sys.exit("drc_map.py: unparsed entry: " + chunk.splitlines()[0])
        x = (float(m["x0"]) + float(m["x1"])) / 2
        y = (float(m["y0"]) + float(m["y1"])) / 2
        if spine[1] <= y <= spine[3]:
            area = "spine"
            bands[int(min(y - spine[1], spine[3] - y) // 5) * 5] += 1
            kinds[(m["type"], m["layer"])] += 1
            if straps:
                columns[int(strap_distance(x, straps) // 2) * 2] += 1
        elif channel[0] <= x <= channel[2]:
            area = "channel"
        elif x > spine[2]:
            area = "notch edge and foot"
        else:
            area = "partitions and edge strips"
        areas[area] += 1
        layers[m["layer"]] += 1
    print(f"violations {len(chunks)}")
    for area, count in areas.most_common():
        print(f"area {area}: {count}")
    for layer, count in layers.most_common():
        print(f"layer {layer}: {count}")
    for (kind, layer), count in kinds.most_common(8):
        print(f"spine {kind} on {layer}: {count}")
    for band in sorted(bands):
        print(f"spine band {band:4d}-{band + 5:<4d} um from the edge: {bands[band]}")
    for column in sorted(columns):
        print(f"spine column {column:4d}-{column + 2:<4d} um from a TopMetal1 strap pair: {columns[column]}")


if __name__ == "__main__":
    main()
