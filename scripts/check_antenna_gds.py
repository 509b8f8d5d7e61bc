#!/usr/bin/env python3
"""Antenna ratios of a GDS, with the gates and metal inside the macros, by a strict copy of the kit's deck.

The sign-off command judges antennas with check_antennas on the routed database, which sees of a macro (an SRAM, or
the partition in the top) only what its LEF states. The kit's antenna.drc reads the GDS, macros and all, but counts
a net as protected once any diode or driver joins it on any layer, including one that joins only through a higher
metal than the wire it excuses. This check builds, at run time and outside the repository, a copy of the kit's deck
in which a diode or driver counts for a layer only when the metal up to that layer joins it, and then judges every
gate against the cumulative metal ratio of 200 (Ant.b) and via ratio of 20 (Ant.d) that the deck applies without a
diode. The copy is the one in the sign-off command's closing notes for ihp-sg13g2 (`signoff help closing`), which
also says that a metal ratio up to 220 may stand in it; such markers are printed as STANDS, and any above 220, any
via marker and any other rule's marker fail.

A missing tool, deck, GDS or report, a deck whose text no longer takes the three edits, a crash, a time-out or a
report item that cannot be read fails the check.

Usage: check_antenna_gds.py --gds FILE --top CELL --out DIR [--threads N] [--timeout S]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_STANDS = 220.0

# The three edits, each with the number of places in the kit's deck that it must change
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# Cumulative value that each metal rule reads
METAL_VALUES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def strict_deck(out):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"deck: no kit deck {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text)
        if made != count:
            fail(f"deck: the edit of '{pattern}' changed {made} places of the kit's deck, expected {count}")
    text, made = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{decks}'", text, flags=re.M)
    if made != 1:
        fail(f"deck: script_dir set in {made} places, expected 1")
    path = os.path.join(out, "strict_antenna.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def values(item):
    """The item's polygon and its named float values"""
    polygon = None
    named = {}
    node = item.find("values")
    if node is None:
        fail(f"report: item of {item.findtext('category')} has no values")
    for value in node:
        text = (value.text or "").strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if match:
            named[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: ") or text.startswith("box: "):
            polygon = text.split(": ", 1)[1]
        else:
            fail(f"report: unparsed value '{text}'")
    if polygon is None:
        fail(f"report: item of {item.findtext('category')} has no polygon")
    return polygon, named


def centre(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
    if not points:
        fail(f"report: unparsed polygon '{polygon}'")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(args.out)
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("no klayout on PATH")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"klayout ended with code {result.returncode} (log {log})")
    with open(log) as handle:
        if "Executing rule Ant.i" not in handle.read():
            fail(f"the deck did not reach its last rule (log {log})")
    if not os.path.isfile(report):
        fail(f"no report {report}")

    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail("report: no items section")
    # Each gate is named by its place; a gate reported on several layers counts once, at its lowest layer
    gates = {}
    other = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        polygon, named = values(item)
        x, y = centre(polygon)
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match:
            layer = match.group(1)
            if layer not in METAL_VALUES or METAL_VALUES[layer] not in named:
                fail(f"report: no ratio for {category} at ({x:.3f}, {y:.3f})")
            ratio = named[METAL_VALUES[layer]]
            key = (round(x, 3), round(y, 3))
            order = list(METAL_VALUES).index(layer)
            if key not in gates or order < gates[key][0]:
                gates[key] = (order, layer, ratio)
        else:
            other.append((category, x, y))

    failed = False
    for (x, y), (_order, layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][2]):
        if ratio > METAL_STANDS:
            print(f"FAIL  Ant.b_{layer} gate at ({x:.3f}, {y:.3f}): ratio {ratio:.1f} against {METAL_LIMIT:.0f}")
            failed = True
        else:
            print(f"STANDS Ant.b_{layer} gate at ({x:.3f}, {y:.3f}): ratio {ratio:.1f} against {METAL_LIMIT:.0f},"
                  f" within {METAL_STANDS:.0f}")
    for category, x, y in other:
        print(f"FAIL  {category} at ({x:.3f}, {y:.3f})")
        failed = True
    print(f"gates over the metal limit: {len(gates)}; other markers: {len(other)}")
    if failed:
        sys.exit(1)
    print(f"PASS  antenna ratios of {args.gds} ({args.top})")


if __name__ == "__main__":
    main()
