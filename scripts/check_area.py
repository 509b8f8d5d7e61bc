#!/usr/bin/env python3
"""Hold buffer area, utilization and channel widths of both levels, run by openroad -python."""

import argparse
import itertools
import os
import re
import sys

import odb

# Targets of the specification
HOLD_AREA_MAX_PCT = 10.0
START_UTILIZATION_PCT = 52.0
START_UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 30.0

# The resizer's hold repair names every buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")

failures = []


def fail(message):
    print(f"check_area: ERROR: {message}")
    sys.stdout.flush()
    os._exit(2)


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    sys.stdout.flush()
    if not passed:
        failures.append(name)


def load_block(path, lefs):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    print(f"check_area: reading {path}")
    sys.stdout.flush()
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            fail(f"{path} is a DEF and needs --lef")
        for lef in lefs:
            if not os.path.isfile(lef):
                fail(f"missing input {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        db = odb.read_db(db, path)
    chip = db.getChip() if db else None
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return chip.getBlock()


def square_microns(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return square_microns(block, master.getWidth() * master.getHeight())


def is_cell(master):
    # Standard cells without fill and decap, which the kit's LEF classes as spacers, and without taps
    return master.getType().startswith("CORE") and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


def areas(block):
    cells = hold = macros = 0.0
    hold_count = 0
    delay_cells = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(block, master)
        if master.isBlock():
            macros += area
        elif is_cell(master):
            cells += area
            if HOLD_NAME.match(inst.getName()):
                hold += area
                hold_count += 1
                masters[master.getName()] = masters.get(master.getName(), 0) + 1
            elif master.getName().startswith("sg13g2_dlygate"):
                delay_cells += 1
    return cells, hold, hold_count, masters, delay_cells, macros


def core_area(block):
    core = block.getCoreArea()
    return square_microns(block, core.dx() * core.dy())


def check_hold(block, level):
    cells, hold, count, masters, delay_cells, _ = areas(block)
    if cells <= 0:
        fail(f"{level} has no standard cells")
    percent = 100.0 * hold / cells
    named = ", ".join(f"{number} {name}" for name, number in sorted(masters.items())) or "none"
    print(f"  {level}: {count} hold buffers ({named}) of {hold:.1f} um2 in {cells:.1f} um2 of standard cells")
    if delay_cells:
        print(f"  {level}: note: {delay_cells} delay cells are not named hold<N> and are not counted")
    print(f"FIGURE hold_buffer_area_pct_{level} {percent:.2f}")
    check(f"hold buffers {level}", percent <= HOLD_AREA_MAX_PCT,
          f"{percent:.2f}% of the standard-cell area, at most {HOLD_AREA_MAX_PCT:.0f}%")
    return cells


def check_start_utilization(block):
    cells, _, _, _, _, macros = areas(block)
    percent = 100.0 * (cells + macros) / core_area(block)
    print(f"  partition floorplan: {cells:.0f} um2 of cells and {macros:.0f} um2 of SRAMs in a core of "
          f"{core_area(block):.0f} um2")
    print(f"FIGURE utilization_start_pct_partition {percent:.2f}")
    low = START_UTILIZATION_PCT - START_UTILIZATION_TOLERANCE_PCT
    high = START_UTILIZATION_PCT + START_UTILIZATION_TOLERANCE_PCT
    check("utilization at the start", low <= percent <= high,
          f"{percent:.2f}% of the partition's core, target {START_UTILIZATION_PCT:.0f}% "
          f"+- {START_UTILIZATION_TOLERANCE_PCT:.0f}")


def inside(box, x_min, y_min, x_max, y_max):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    return x_min < x < x_max and y_min < y < y_max


def partitions_of(block, master_name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def check_top(block, master_name, partition_block):
    partitions = partitions_of(block, master_name)
    if len(partitions) != 4:
        fail(f"the top holds {len(partitions)} instances of {master_name}, 4 expected")

    # Final utilization of the top's own cells, over the core outside the partitions
    cells, _, _, _, _, blocks = areas(block)
    free = core_area(block) - blocks
    print(f"FIGURE utilization_final_pct_top {100.0 * cells / free:.2f}")
    print(f"  top: {cells:.0f} um2 of its own cells in {free:.0f} um2 of core outside the partitions")

    # Abstract placed at the top against the routed partition
    if partition_block is not None:
        die = partition_block.getDieArea()
        master = partitions[0].getMaster()
        routed = (microns(partition_block, die.dx()), microns(partition_block, die.dy()))
        placed = (microns(block, master.getWidth()), microns(block, master.getHeight()))
        check("partition abstract", all(abs(a - b) < 0.005 for a, b in zip(routed, placed)),
              f"placed at the top as {placed[0]:.2f} x {placed[1]:.2f} um, routed die {routed[0]:.2f} x "
              f"{routed[1]:.2f} um")

    # Gaps between partitions side by side are channels, and those between stacked ones hold the spine
    for first, second in itertools.combinations(partitions, 2):
        a, b = first.getBBox(), second.getBBox()
        beside = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin()) > 0
        above = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin()) > 0
        pair = f"{first.getName()} {second.getName()}"
        if beside and above:
            check(f"overlap {pair}", False, "the partitions overlap")
        elif beside:
            left, right = (a, b) if a.xMin() < b.xMin() else (b, a)
            width = microns(block, right.xMin() - left.xMax())
            bottom, top = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            logic = [inst.getName() for inst in block.getInsts()
                     if is_cell(inst.getMaster()) and inside(inst.getBBox(), left.xMax(), bottom, right.xMin(), top)]
            for name in logic[:5]:
                box = block.findInst(name).getBBox()
                print(f"  in the channel: {name} at {microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f}")
            print(f"FIGURE channel_um_{first.getName()}_{second.getName()} {width:.2f}")
            check(f"channel {pair}", 0 < width <= CHANNEL_MAX_UM, f"{width:.2f} um wide, at most {CHANNEL_MAX_UM:.0f} um")
            check(f"plain channel {pair}", not logic,
                  f"{len(logic)} cells inside" + (f", such as {', '.join(logic[:3])}" if logic else ""))
        elif above:
            lower, upper = (a, b) if a.yMin() < b.yMin() else (b, a)
            print(f"  spine between {pair}: {microns(block, upper.yMin() - lower.yMax()):.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", help="final partition database (or DEF with --lef)")
    parser.add_argument("--partition-start", help="partition database at the end of the floorplan")
    parser.add_argument("--top", help="top database (or DEF with --lef)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-master", default="swr_port_group")
    args = parser.parse_args()
    if not (args.partition or args.partition_start or args.top):
        fail("no input: give --partition, --partition-start or --top")

    partition = None
    if args.partition:
        partition = load_block(args.partition, args.lef)
        check_hold(partition, "partition")
        cells, _, _, _, _, macros = areas(partition)
        print(f"FIGURE utilization_final_pct_partition {100.0 * (cells + macros) / core_area(partition):.2f}")
        print(f"FIGURE utilization_final_cells_pct_partition {100.0 * cells / (core_area(partition) - macros):.2f}")
        print("  partition: the first figure counts the SRAMs as at the start, the second is the cells' share of "
              "the core outside the SRAMs")
    if args.partition_start:
        check_start_utilization(load_block(args.partition_start, args.lef))
    if args.top:
        top = load_block(args.top, args.lef)
        check_hold(top, "top")
        check_top(top, args.partition_master, partition)

    if failures:
        print(f"check_area: FAIL ({len(failures)}): {', '.join(failures)}")
    else:
        print("check_area: PASS")
    # Leave OpenROAD's interpreter with the verdict as exit status, which sys.exit does not give
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
