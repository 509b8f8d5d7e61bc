#!/usr/bin/env python3
"""Floorplan and scan check of the port group partition, run by openroad -python."""

import argparse
import fnmatch
import os
import re
import sys

import odb

# Targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
HALO_UM = 40.0
HALO_TOLERANCE_UM = 1.0
ORIENTATIONS = {"R0", "MX"}
LINK_PREFIXES = ("rx_", "tx_", "link_")
PIN_LAYERS = {"Metal3", "Metal4"}
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHAINS = 2
CHAIN_SPREAD = 0.02
CLOCK_PIN_OFFSET_UM = 5.0
FIRST_STAGE = "*first_stage*"
GROUP_PORTS = 4

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(paths):
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as settings_file:
            for line in settings_file:
                match = assignment.match(line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def load_block(args):
    db = odb.dbDatabase.create()
    if args.odb:
        db = odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("check_floorplan.py: no design in the input")
        sys.stdout.flush()
        os._exit(1)
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_fill(master):
    return master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def box_gap(a, b):
    dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
    dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
    return max(dx, dy)


def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_fill(master):
            used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area if core_area else 0.0
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    check("utilization", low <= percent <= high,
          f"{percent:.1f}% of the core at the start of placement, target {UTILIZATION_PCT:.0f} +- "
          f"{UTILIZATION_TOLERANCE_PCT:.0f}")


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macros", len(macros) == 5, f"{len(macros)} SRAMs, 5 expected")
    core = block.getCoreArea()
    halo = int(round((HALO_UM - HALO_TOLERANCE_UM) * block.getDbUnitsPerMicron()))
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        check(f"orientation {name}", macro.getOrient() in ORIENTATIONS, macro.getOrient())
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        check(f"inside core {name}", inside, f"at {microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f}")
        check(f"fixed {name}", macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              macro.getPlacementStatus())
        for other in macros:
            if other.getName() > name:
                gap = box_gap(box, other.getBBox())
                check(f"spacing {name} {other.getName()}", gap >= halo, f"{microns(block, gap):.2f} um")
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and not is_fill(inst.getMaster())
                     and inst.isPlaced() and box_gap(box, inst.getBBox()) < halo]
        check(f"halo {name}", not intruders,
              f"{len(intruders)} cells within {HALO_UM:.0f} um" + (f", such as {intruders[0]}" if intruders else ""))


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
    }
    return min(gaps, key=gaps.get)


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def link_port(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // 9 if match.group(1) in ("rx_data", "tx_data") else bit


def check_pins(block):
    wrong_side = []
    wrong_layer = []
    unplaced = []
    link_order = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        side = pin_side(block, bterm)
        expected = "bottom" if name.startswith(LINK_PREFIXES) else "top"
        if side != expected:
            wrong_side.append(f"{name} on the {side}")
        if pin_layer(bterm) not in PIN_LAYERS:
            wrong_layer.append(f"{name} on {pin_layer(bterm)}")
        if expected == "bottom":
            box = bterm.getBBox()
            link_order.append((box.xMin(), link_port(name), name))
    check("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    check("pin sides", not wrong_side,
          "link pins on the die edge, the rest on the spine edge" + (f"; {', '.join(wrong_side[:5])}" if wrong_side else ""))
    check("pin layers", not wrong_layer,
          f"on {' or '.join(sorted(PIN_LAYERS))}" + (f"; {', '.join(wrong_layer[:5])}" if wrong_layer else ""))
    ports = [port for _, port, _ in sorted(link_order)]
    check("link port order", ports == sorted(ports), "ports 0 to 3 left to right on the die edge")
    clock = block.findBTerm("clk")
    if clock is None:
        check("clock pin", False, "no port clk")
    else:
        die = block.getDieArea()
        offset = microns(block, abs((clock.getBBox().xMin() + clock.getBBox().xMax()) - (die.xMin() + die.xMax())) / 2)
        check("clock pin", pin_side(block, clock) == "top" and offset <= CLOCK_PIN_OFFSET_UM,
              f"{offset:.2f} um from the middle of the {pin_side(block, clock)} edge")


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def next_in_chain(net):
    """Scan inputs and ports reached from a net, through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def check_chains(block, settings):
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"sg13g2_df", inst.getMaster().getName())]
    check("every flop scanned", not plain_flops and scan_flops,
          f"{len(scan_flops)} scan flops, {len(plain_flops)} without scan")

    configured = [word for word in settings.get("SCAN_CHAINS", "").split() if word.isdigit()]
    check("chains configured", len(configured) == CHAINS, f"SCAN_CHAINS gives {len(configured)}, {CHAINS} expected")

    inputs = sorted(bterm.getName() for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName()))
    check("chain count", len(inputs) == CHAINS, f"{len(inputs)} scan inputs, {CHAINS} expected")
    on_chain = set()
    lengths = []
    for name in inputs:
        index = name[name.index("[") + 1:-1]
        bterm = block.findBTerm(name)
        steps = next_in_chain(bterm.getNet()) if bterm.getNet() else []
        chain = []
        problem = None
        while True:
            if len(steps) != 1:
                problem = f"{len(steps)} successors after {chain[-1].getName() if chain else name}"
                break
            kind, item = steps[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    problem = f"ends on {item}"
                break
            if item.getName() in on_chain:
                problem = f"{item.getName()} is on two chains or a loop"
                break
            on_chain.add(item.getName())
            chain.append(item)
            output = item.findITerm("Q")
            steps = next_in_chain(output.getNet()) if output and output.getNet() else []
        if chain and fnmatch.fnmatch(chain[-1].getName(), FIRST_STAGE):
            problem = f"ends on the first stage {chain[-1].getName()}"
        check(f"chain {index}", problem is None and chain,
              f"{len(chain)} flops from {name} to scan_out[{index}]" + (f"; {problem}" if problem else ""))
        lengths.append(len(chain))
    missing = [name for name in scan_flops if name not in on_chain]
    check("flops on chains", not missing,
          f"{len(on_chain)} of {len(scan_flops)} scan flops" + (f", such as {missing[0]} left out" if missing else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check("chain balance", spread <= CHAIN_SPREAD, f"lengths {', '.join(map(str, lengths))}")


def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    check("top signal layer setting", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {top}")
    above = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if layer not in SIGNAL_LAYERS:
                above.add(f"{net.getName()} on {layer}")
    check("signal layers", not above, f"signal wires on Metal1 to {TOP_SIGNAL_LAYER} only"
          + (f"; {', '.join(sorted(above)[:5])}" if above else ""))


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_settings(settings):
    halo = settings.get("MACRO_HALO_UM")
    check("halo setting", halo is not None and abs(float(halo) - HALO_UM) <= 5.0, f"MACRO_HALO_UM is {halo}")
    target = settings.get("CORE_UTILIZATION_TARGET")
    check("utilization setting", target is not None and float(target) == UTILIZATION_PCT,
          f"CORE_UTILIZATION_TARGET is {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start", help="database at the start of placement, for utilization")
    parser.add_argument("--settings", action="append", required=True, help="flow settings (make syntax)")
    args = parser.parse_args()

    print("Reading the flow's settings")
    settings = read_settings(args.settings)
    check_settings(settings)

    print(f"Reading {args.odb or args.def_file}")
    block = load_block(args)
    if args.start:
        print(f"Reading {args.start} for utilization")
        start = odb.read_db(odb.dbDatabase.create(), args.start)
        check_utilization(start.getChip().getBlock())
    else:
        check_utilization(block)
    check_macros(block)
    check_pins(block)
    check_chains(block, settings)
    check_layers(block, settings)

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures[:8])})" if failures else ""))
    # Leave OpenROAD's interpreter with the verdict as exit status, which sys.exit does not give
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
