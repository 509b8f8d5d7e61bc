#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlymet)\w*$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(format(int(digit, 16), "04b")) if digit not in "xXzZ?" else [digit.lower()] * 4
    else:
        bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
    size = int(width) if width else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path, modules):
    words = tokens_of(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Failure(f"{path}: the netlist ends inside a module")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise Failure(f"{path}: '{expected}' expected, '{word}' found")
        return word

    def peek():
        if position >= len(words):
            raise Failure(f"{path}: the netlist ends inside a module")
        return words[position]

    def read_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def read_bits(module):
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += read_bits(module)
                if take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    while position < len(words):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                vector = read_range() if peek() == "[" else None
                while True:
                    name = take()
                    if vector:
                        module.ranges[name] = vector
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = read_bits(module)
                take("=")
                right = read_bits(module)
                take(";")
                module.assigns.append((left, right))
            else:
                cell = word
                if peek() == "#":
                    depth = 0
                    while True:
                        item = take()
                        depth += item == "("
                        depth -= item == ")"
                        if item == ")" and depth == 0:
                            break
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = read_bits(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def read_cell_library(paths):
    """Output pins of every cell and macro model, and which cells are flops."""
    outputs = {}
    sequential = set()
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)endmodule", Path(path).read_text(), re.S | re.M):
            name, body = match.group(1), match.group(2)
            outputs[name] = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                outputs[name] |= {pin.strip() for pin in declaration.split(",")}
            if re.search(r"\bihp_dff\w*\s*\(", body):
                sequential.add(name)
    return outputs, sequential


# Chain tracing

class Nets:
    """Bits of one module joined by its assigns."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def trace_chains(module, modules, library, chains_of):
    """Follow every scan_out back to its scan_in, counting flops and inversions."""
    outputs, sequential = library
    nets = Nets(module)
    drivers = defaultdict(list)
    flops = 0
    for cell, name, pins in module.instances:
        if cell in modules:
            cell_outputs = {pin for pin, direction in modules[cell].directions.items() if direction == "output"}
        elif cell in outputs:
            cell_outputs = outputs[cell]
            flops += cell in sequential
        else:
            raise Failure(f"{module.name}: no model of cell {cell} ({name})")
        for pin, bits in pins.items():
            if pin in cell_outputs:
                for index, bit in enumerate(bits):
                    drivers[nets.find(bit)].append((cell, name, pin, len(bits) - 1 - index, pins))
    for cell, name, pins in module.instances:
        if cell in chains_of:
            flops += chains_of[cell]["flops"]

    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    inputs = {nets.find(bit): bit for bit in scan_in}
    chains = {}
    for out_bit in scan_out:
        index = int(re.search(r"\[(\d+)\]$", out_bit).group(1))
        net = nets.find(out_bit)
        length = 0
        inverted = False
        seen = set()
        members = []
        while net not in inputs:
            if net in seen:
                raise Failure(f"{module.name}: chain {index} loops at {net}")
            seen.add(net)
            if len(drivers[net]) != 1:
                raise Failure(f"{module.name}: chain {index} is broken at net {net}, "
                              f"which has {len(drivers[net])} drivers")
            cell, name, pin, bit_index, pins = drivers[net][0]
            if cell in chains_of and pin == "scan_out":
                inner = chains_of[cell]["chains"][bit_index]
                length += inner["length"]
                inverted ^= inner["inverted"]
                members.append(f"{name}/chain{bit_index}")
                net = nets.find(pins["scan_in"][len(pins["scan_in"]) - 1 - bit_index])
            elif "SCD" in pins and pin in ("Q", "Q_N"):
                length += 1
                inverted ^= pin == "Q_N"
                members.append(name)
                net = nets.find(pins["SCD"][0])
            elif BUFFER_CELL.match(cell) and pin == "X":
                net = nets.find(pins["A"][0])
            elif INVERTER_CELL.match(cell) and pin == "Y":
                inverted = not inverted
                net = nets.find(pins["A"][0])
            else:
                raise Failure(f"{module.name}: chain {index} is broken at net {net}, driven by {cell} {name} pin {pin}")
        start = inputs[net]
        if start != f"scan_in[{index}]":
            raise Failure(f"{module.name}: scan_out[{index}] is reached from {start}")
        chains[index] = {"length": length, "inverted": inverted, "members": members}
    return {"chains": chains, "flops": flops}


# Simulation

def cell_models(pdk, out_dir, q_delay):
    """Copy the kit's cell models with a delay on every flop and latch output.

    The models have no delay, so a flop behind a clock gate or a clock buffer sees its clock a few delta cycles after
    the flop that feeds it has already changed, and takes the new bit. A small clock-to-output delay restores the
    order that the layout has.
    """
    source = Path(pdk) / CELL_MODELS
    text = (source / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({q_delay}) (\1,", text)
    if count == 0:
        raise Failure(f"no flop output found in {source}/sg13g2_stdcell.v")
    models = out_dir / "sg13g2_stdcell_delayed.v"
    models.write_text(text)
    shutil.copy(source / "sg13g2_udp.v", out_dir / "sg13g2_udp.v")
    return [out_dir / "sg13g2_udp.v", models]


def sram_models(pdk, netlists):
    """Models of the macros that the netlists use, with the behavioural cores that they instantiate."""
    source = Path(pdk) / SRAM_MODELS
    defined = {}
    for path in sorted(source.glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            defined.setdefault(name, path)
    wanted = set()
    for netlist in netlists:
        wanted |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M))
    files = []
    while wanted:
        name = wanted.pop()
        if name not in defined:
            raise Failure(f"no model of {name} in {source}")
        if defined[name] in files:
            continue
        files.append(defined[name])
        text = defined[name].read_text()
        wanted |= {used for used in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S)
                   if used in defined and defined[used] not in files}
    return files


def run(command, log, timeout, quiet=None, tag=""):
    """Run a tool, echo its lines but those that quiet matches, and fail on an error or a time-out."""
    say("run: " + " ".join(str(word) for word in command))
    started = time.time()
    try:
        process = subprocess.Popen([str(word) for word in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log, "w") as file:
        for line in process.stdout:
            file.write(line)
            lines.append(line.rstrip("\n"))
            if not (quiet and quiet.match(line)):
                say(f"  {tag}{line.rstrip()}")
    process.wait()
    timer.cancel()
    if time.time() - started >= timeout:
        raise Failure(f"{command[0]} ran past {timeout} s")
    say(f"  {tag}{time.time() - started:.0f} s, log {log}")
    if process.returncode != 0:
        raise Failure(f"{command[0]} exited with {process.returncode}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name used in the figures")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--link", action="append", default=[], help="netlists of its hardened blocks")
    parser.add_argument("--bench", required=True, help="testbench of the level")
    parser.add_argument("--driver", required=True, help="shift pattern driver")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--chains", type=int, help="number of chains that the level must have")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--q-delay", default="0.1", help="flop clock-to-output delay in ns")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once, each shifting some chains")
    args = parser.parse_args()

    level = args.level
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in [*out_dir.glob("simulate*.log"), out_dir / "compile.log", out_dir / "scan_shift.vvp"]:
        stale.unlink(missing_ok=True)
    failed = []
    chains = {}
    passed = 0
    try:
        for path in [args.netlist, args.bench, args.driver] + args.link:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")

        # Count the flops of every chain in the netlists, the hardened blocks first
        srams = sram_models(args.pdk, [args.netlist] + args.link)
        library = read_cell_library([Path(args.pdk) / CELL_MODELS / "sg13g2_stdcell.v", *srams])
        modules = {}
        chains_of = {}
        for path in args.link:
            say(f"read {path}")
            blocks = read_netlist(path, {})
            for name, block in blocks.items():
                chains_of[name] = trace_chains(block, blocks, library, chains_of)
                say(f"  {name}: {chains_of[name]['flops']} flops, " +
                    ", ".join(f"chain {index} {chain['length']}"
                              for index, chain in sorted(chains_of[name]["chains"].items())))
            modules.update(blocks)
        say(f"read {args.netlist}")
        own = read_netlist(args.netlist, {})
        used = {cell for module in own.values() for cell, _, _ in module.instances}
        top = [name for name in own if name not in used]
        if len(top) != 1:
            raise Failure(f"{args.netlist}: one top module expected, found {top}")
        modules.update(own)
        traced = trace_chains(modules[top[0]], modules, library, chains_of)
        chains = traced["chains"]
        on_chains = sum(chain["length"] for chain in chains.values())
        say(f"  {top[0]}: {len(chains)} chains, {on_chains} of {traced['flops']} flops on them")
        for index, chain in sorted(chains.items()):
            ends = f"{chain['members'][-1]} -> {chain['members'][0]}" if chain["members"] else "no flop"
            say(f"  chain {index}: {chain['length']} flops{', inverted' if chain['inverted'] else ''}, {ends}")
        if on_chains != traced["flops"]:
            failed.append(f"{traced['flops'] - on_chains} flops are on no chain")
        if args.chains is not None and len(chains) != args.chains:
            failed.append(f"{len(chains)} chains found, {args.chains} expected")

        # Shift a short run of ones and then 0011 for the longest chain and the margin
        count = len(chains)
        longest = max(chain["length"] for chain in chains.values())
        preload = args.margin
        pattern = longest + args.margin
        cycles = preload + pattern
        driven = ("1" * preload + "0011" * (pattern // 4 + 1))[:cycles]
        models = cell_models(args.pdk, out_dir, args.q_delay)
        binary = out_dir / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={count}",
             *models, *srams, *args.link, args.netlist, args.driver, args.bench], out_dir / "compile.log", 600,
            quiet=re.compile(r".*sorry: ifnone with an edge-sensitive path"))

        # Share the chains among the simulations by length. A chain that a simulation does not shift is held at 0,
        # so that its flops stay quiet there.
        groups = [[] for _ in range(min(args.jobs, count))]
        for index in sorted(chains, key=lambda index: -chains[index]["length"]):
            min(groups, key=lambda group: sum(chains[member]["length"] for member in group)).append(index)
        commands = []
        for job, group in enumerate(groups):
            mask = "".join("1" if index in group else "0" for index in reversed(range(count)))
            commands.append((["vvp", "-n", binary, f"+preload={preload}", f"+pattern={pattern}", f"+drive={mask}"],
                             out_dir / f"simulate_{job}.log", args.timeout, re.compile(r"^OUT "), f"[{job}] "))
        with ThreadPoolExecutor(max_workers=len(commands)) as pool:
            outputs = list(pool.map(lambda command: run(*command), commands))

        # Read scan_out of every cycle, chain 0 last, from the simulation that shifted the chain
        observed = {}
        for group, output in zip(groups, outputs):
            lines = {}
            for line in output:
                match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
                if match:
                    lines[int(match.group(1))] = match.group(2)[::-1]
            if sorted(lines) != list(range(1, cycles + 1)) or any(len(bits) != count for bits in lines.values()):
                raise Failure(f"the bench printed {len(lines)} of {cycles} cycles of scan_out")
            if any(line.startswith("SHIFT ERROR") for line in output) or "SHIFT DONE" not in output:
                raise Failure("the bench did not finish")
            for index in group:
                observed[index] = "".join(lines[cycle][index] for cycle in range(1, cycles + 1))

        # Take as latency the smallest delay at which scan_out repeats everything driven. Flops start unknown, so
        # nothing before the first driven bit can match.
        for index in range(count):
            expected = chains[index]["length"]
            bits = observed[index]
            length = next((delay for delay in range(cycles - args.margin + 1)
                           if bits[delay:] == driven[:cycles - delay]), None)
            problem = None
            if length is None:
                errors = [cycle for cycle in range(expected + 1, cycles + 1)
                          if bits[cycle - 1] != driven[cycle - expected - 1]]
                unknown = sum(bit in "xz" for bit in bits[expected:])
                problem = (f"the pattern never arrived unchanged: {len(errors)} of {cycles - expected} bits "
                           f"differ at latency {expected}, {unknown} unknown, first at cycle "
                           f"{errors[0] if errors else 'none'}")
            elif length != expected:
                problem = f"latency {length} against {expected} flops in the netlist"
            print(f"FIGURE scan_{level}_chain{index}_flops {expected}")
            print(f"FIGURE scan_{level}_chain{index}_length {length if length is not None else 'none'}")
            say(f"chain {index}: latency {length if length is not None else 'none'}, {expected} flops in the netlist: "
                f"{problem or 'pass'}")
            if problem:
                failed.append(f"chain {index}: {problem}")
            else:
                passed += 1
    except Failure as error:
        failed.append(str(error))

    print(f"FIGURE scan_{level}_chains {len(chains) if chains else 'none'}")
    print(f"FIGURE scan_{level}_chains_passed {passed}")
    if failed:
        for item in failed:
            say(f"MISS {item}")
        say(f"SCAN SHIFT FAIL {level}")
        return 1
    say(f"SCAN SHIFT PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
