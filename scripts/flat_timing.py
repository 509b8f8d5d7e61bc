#!/usr/bin/env python3
"""Flat timing of the top with its partitions' netlists and parasitics, in one sta session per mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib")
SRAMS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAM_NAMES = ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# Sign-off corners: Liberty, and the wire capacitance scale of the maximum and minimum RC corners
CORNERS = {
    "slow": {
        "name": "slow_1p08V_125C",
        "scale": 1.12,
        "libs": [f"{CELLS}/sg13g2_stdcell_slow_1p08V_125C.lib"]
        + [f"{SRAMS}/{name}_slow_1p08V_125C.lib" for name in SRAM_NAMES],
    },
    "fast": {
        "name": "fast_1p32V_m40C",
        "scale": 0.88,
        "libs": [f"{CELLS}/sg13g2_stdcell_fast_1p32V_m40C.lib"]
        + [f"{SRAMS}/{name}_fast_1p32V_m55C.lib" for name in SRAM_NAMES],
    },
}
SESSION_TIMEOUT_S = 1500
SUMMARY_KEYS = ("unannotated_loaded", "setup_wns", "setup_tns", "hold_wns", "hold_tns")

failures = []


def fail(message):
    print(f"flat_timing: ERROR: {message}", flush=True)
    sys.exit(2)


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def spef_header(path):
    header = {}
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            match = re.match(r"^\*(\w+)\s+(.*?)\s*$", line)
            if match:
                header[match.group(1)] = match.group(2)
    return header


def check_spef(path, design, corner):
    if not os.path.isfile(path):
        fail(f"missing SPEF {path}")
    header = spef_header(path)
    if "C_UNIT" not in header or "DESIGN" not in header:
        fail(f"{path} has no SPEF header (*DESIGN and *C_UNIT)")
    named = header["DESIGN"].strip('"')
    if named != design:
        fail(f"{path} is the SPEF of {named}, not of {design}")
    scale = float(header["C_UNIT"].split()[0])
    expected = CORNERS[corner]["scale"]
    if abs(scale - expected) > 1e-6:
        fail(f"{path} is not scaled for the {corner} corner: *C_UNIT {header['C_UNIT']}, {expected} expected")


def run_session(args, mode, corner, sdc, top_spef, partition_spef):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for old in ("summary.tsv", "clock.tsv"):
        if os.path.exists(os.path.join(folder, old)):
            os.remove(os.path.join(folder, old))
    environment = dict(os.environ)
    environment.update({
        "FLAT_OUT": folder,
        "FLAT_TOP": args.top,
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_LIBS": " ".join(CORNERS[corner]["libs"]),
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_PARTITION_NETLIST": args.partition_netlist,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_PARTITION_SPEF": partition_spef,
        "FLAT_SDC": sdc,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_CORNER_NAME": CORNERS[corner]["name"],
        "FLAT_CLOCK": args.clock,
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "flat_timing.tcl")]
    log_path = os.path.join(folder, "sta.log")
    print(f"flat_timing: {mode} {corner}: sta session, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("flat_timing:"):
                    print(f"  {line.rstrip()}", flush=True)
            process.wait(timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{mode} {corner}: sta ran past {SESSION_TIMEOUT_S} s")
    with open(log_path) as log:
        lines = log.read().splitlines()
    problems = [line for line in lines if re.match(r"^(Error|Warning)\b", line)]
    if process.returncode != 0 or problems:
        for line in (problems or lines[-10:])[:20]:
            print(f"  {line}")
        fail(f"{mode} {corner}: sta exited with {process.returncode} and {len(problems)} errors or warnings, "
             f"see {log_path}")
    print(f"flat_timing: {mode} {corner}: done in {time.time() - start:.0f} s", flush=True)


def read_summary(folder):
    path = os.path.join(folder, "summary.tsv")
    if not os.path.isfile(path):
        fail(f"missing session summary {path}")
    values = {}
    crossings = []
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in SUMMARY_KEYS + ("complete",) and len(fields) == 2:
                try:
                    values[fields[0]] = float(fields[1])
                except ValueError:
                    fail(f"{path}:{number}: unparsed value: {line.strip()}")
            elif fields[0] == "crossing" and len(fields) == 6 and fields[1] in ("setup", "hold"):
                try:
                    crossings.append((fields[1], float(fields[2]), fields[3], fields[4], fields[5]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack: {line.strip()}")
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = [key for key in SUMMARY_KEYS + ("complete",) if key not in values]
    if missing:
        fail(f"{path} lacks the section {', '.join(missing)}")
    return values, crossings


def judge(args):
    for mode in args.modes:
        for corner in CORNERS:
            values, crossings = read_summary(os.path.join(args.out, f"{mode}_{corner}"))
            tag = f"{mode}_{corner}"
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                print(f"FIGURE flat_{key}_{tag} {values[key]:.3f}")
            check(f"parasitics {mode} {corner}", values["unannotated_loaded"] == 0,
                  f"{values['unannotated_loaded']:.0f} loaded nets without parasitics")
            for name in ("setup", "hold"):
                paths = sorted((entry for entry in crossings if entry[0] == name), key=lambda entry: entry[1])
                if paths:
                    print(f"FIGURE flat_crossing_{name}_wns_{tag} {paths[0][1]:.3f}")
                else:
                    print(f"  no {name} path crosses a partition edge in {mode} {corner}")
                for _, slack, start, end, levels in paths[:5]:
                    print(f"  {name} {slack:8.3f}  {levels}  {start} -> {end}")
                check(f"{name} {mode} {corner}", values[f"{name}_wns"] >= 0.0,
                      f"worst slack {values[f'{name}_wns']:.3f} ns, total {values[f'{name}_tns']:.3f} ns")


def estimate_top(args):
    folder = os.path.join(args.out, "placed_top")
    os.makedirs(folder, exist_ok=True)
    nominal = os.path.join(folder, f"{args.top}.spef")
    script = os.path.join(folder, "estimate.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {args.placed_top}\n"
                  f"read_liberty {CORNERS['slow']['libs'][0]}\n"
                  f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl\n"
                  f"write_verilog {folder}/{args.top}.v\n"
                  f"estimate_parasitics -placement -spef_file {nominal}\n")
    print(f"flat_timing: estimating the top's parasitics from {args.placed_top}", flush=True)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT_S)
    with open(os.path.join(folder, "estimate.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(nominal):
        fail(f"estimating the placed top failed, see {folder}/estimate.log")
    args.top_netlist = f"{folder}/{args.top}.v"
    for corner, settings in CORNERS.items():
        scaled = os.path.join(folder, f"{args.top}_{corner}.spef")
        with open(nominal) as source, open(scaled, "w") as target:
            for line in source:
                if line.startswith("*C_UNIT"):
                    unit = line.split()
                    line = f"*C_UNIT {float(unit[1]) * settings['scale']:g} {unit[2]}\n"
                target.write(line)
        setattr(args, f"top_spef_{corner}", scaled)
    print("flat_timing: note: the top's parasitics are placement estimates, not extracted", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="swr_top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef-slow")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--placed-top", metavar="ODB",
                        help="estimate the top's netlist and parasitics from this placed database instead")
    parser.add_argument("--partition", default="swr_port_group")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef-slow", required=True)
    parser.add_argument("--partition-spef-fast", required=True)
    parser.add_argument("--top-odb", help="the top's database, which its SPEF must not predate")
    parser.add_argument("--partition-odb", help="the partition's database, which its SPEF must not predate")
    parser.add_argument("--instances", nargs="+", default=[f"u_group{group}" for group in range(4)])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, once for each mode")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", choices=("all", "run", "judge"), default="all")
    args = parser.parse_args()

    modes = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"--sdc {entry}: MODE=FILE expected")
        modes[mode] = path
    if not modes:
        fail("no mode: give --sdc MODE=FILE")
    args.modes = list(modes)

    if args.stage in ("all", "run"):
        if args.placed_top:
            if not os.path.isfile(args.placed_top):
                fail(f"missing input {args.placed_top}")
            estimate_top(args)
        for name in ("top_netlist", "top_spef_slow", "top_spef_fast"):
            if not getattr(args, name):
                fail(f"no --{name.replace('_', '-')}: flat timing needs the top's netlist and extracted SPEF")
        for path in [args.top_netlist, args.partition_netlist, *modes.values()] + \
                [lib for corner in CORNERS.values() for lib in corner["libs"]]:
            if not os.path.isfile(path):
                fail(f"missing input {path}")
        spefs = {}
        for corner in CORNERS:
            top_spef = getattr(args, f"top_spef_{corner}")
            partition_spef = getattr(args, f"partition_spef_{corner}")
            check_spef(top_spef, args.top, corner)
            check_spef(partition_spef, args.partition, corner)
            for spef, odb in ((top_spef, args.top_odb), (partition_spef, args.partition_odb)):
                if odb and not os.path.isfile(odb):
                    fail(f"missing input {odb}")
                if odb and os.path.getmtime(spef) < os.path.getmtime(odb):
                    fail(f"{spef} is older than {odb}: extract the database again")
            spefs[corner] = (top_spef, partition_spef)
        os.makedirs(args.out, exist_ok=True)
        for mode, sdc in modes.items():
            for corner in CORNERS:
                run_session(args, mode, corner, sdc, *spefs[corner])

    if args.stage in ("all", "judge"):
        judge(args)
        if failures:
            print(f"flat_timing: FAIL ({len(failures)}): {', '.join(failures)}")
            sys.exit(1)
        print("flat_timing: PASS")


if __name__ == "__main__":
    main()
