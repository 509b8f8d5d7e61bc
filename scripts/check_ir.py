#!/usr/bin/env python3
"""Static drop of each level against its share of the limit, fed where the specification feeds it."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAMS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
LIBS = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{SRAMS}/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
        f"{SRAMS}/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
VOLTAGE = 1.2
POWER_NET, GROUND_NET = "VDD", "VSS"

# The limit of 3% a rail is shared, 1.5% for each level, because their drops add
LEVEL_SHARE_PCT = 1.5
TOTAL_PCT = 3.0
SESSION_TIMEOUT_S = 1500

failures = []


def fail(message):
    print(f"check_ir: ERROR: {message}", flush=True)
    sys.exit(2)


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def run_level(args, level, odb, sdc, spef, activity, feed_layer, block_power):
    for path in [odb, sdc] + args.lef + LIBS + ([] if spef == "placement" else [spef]) + \
            ([] if activity == "default" else [activity]):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "IR_OUT": folder, "IR_ODB": odb, "IR_SDC": sdc, "IR_SPEF": spef, "IR_ACTIVITY": activity,
        "IR_LIBS": " ".join(LIBS), "IR_LEFS": " ".join(args.lef), "IR_FEED_LAYER": feed_layer, "IR_VOLTAGE": str(VOLTAGE),
        "IR_NETS": f"{POWER_NET} {GROUND_NET}", "IR_GROUND": GROUND_NET,
        "IR_BLOCK_POWER": " ".join(f"{name} {watts}" for name, watts in block_power),
    })
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "check_ir.tcl")]
    log_path = os.path.join(folder, "openroad.log")
    print(f"check_ir: {level}: {odb}, fed on {feed_layer}, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("check_ir:") and "_w " not in line:
                    print(f"  {line.rstrip()}", flush=True)
            process.wait(timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{level}: openroad ran past {SESSION_TIMEOUT_S} s")
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR|Warning|\[WARNING)", line)]
    if process.returncode != 0 or errors or "check_ir: complete" not in lines:
        for line in (errors or lines[-10:])[:20]:
            print(f"  {line}")
        fail(f"{level}: openroad exited with {process.returncode} and {len(errors)} errors or warnings, see {log_path}")
    print(f"check_ir: {level}: done in {time.time() - start:.0f} s", flush=True)
    return parse_log(log_path, lines)


def parse_log(path, lines):
    result = {"drop": {}}
    net = None
    for line in lines:
        match = re.match(r"^check_ir: power_w (\S+)$", line)
        if match:
            result["power"] = float(match.group(1))
        match = re.match(r"^Net\s+:\s+(\S+)$", line)
        if match:
            net = match.group(1)
        match = re.match(r"^Worstcase IR drop\s*:\s*(\S+) V$", line)
        if match:
            if net is None:
                fail(f"{path}: a drop without its net: {line}")
            result["drop"][net] = float(match.group(1))
            net = None
    if "power" not in result:
        fail(f"{path}: no power figure")
    for name in (POWER_NET, GROUND_NET):
        if name not in result["drop"]:
            fail(f"{path}: no IR report of {name}")
    return result


def judge(level, result):
    print(f"FIGURE ir_power_mw_{level} {result['power'] * 1000:.3f}")
    percents = {}
    for net, drop in result["drop"].items():
        percent = 100.0 * drop / VOLTAGE
        percents[net] = percent
        print(f"FIGURE ir_drop_pct_{level}_{net} {percent:.3f}")
        check(f"drop {level} {net}", percent <= LEVEL_SHARE_PCT,
              f"{drop * 1000:.2f} mV, {percent:.3f}% of {VOLTAGE} V, at most {LEVEL_SHARE_PCT}%")
    return percents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-odb", required=True)
    parser.add_argument("--partition-sdc", default="constraints/swr_port_group.func.sdc")
    parser.add_argument("--partition-spef", required=True, help="typical corner SPEF, or 'placement'")
    parser.add_argument("--partition-activity", required=True, help="the workload's activity, or 'default'")
    parser.add_argument("--partition-feed-layer", default="TopMetal1")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-sdc", default="constraints/swr_top.func.sdc")
    parser.add_argument("--top-spef", required=True, help="typical corner SPEF, or 'placement'")
    parser.add_argument("--top-activity", required=True, help="the workload's activity, or 'default'")
    parser.add_argument("--top-feed-layer", default="TopMetal2")
    parser.add_argument("--instances", nargs="+", default=[f"u_group{group}" for group in range(4)])
    parser.add_argument("--lef", action="append", default=[], help="LEF files of a DEF input")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The partition first, whose power each of its instances then draws at the top
    partition = run_level(args, "partition", args.partition_odb, args.partition_sdc, args.partition_spef,
                          args.partition_activity, args.partition_feed_layer, [])
    partition_pct = judge("partition", partition)
    top = run_level(args, "top", args.top_odb, args.top_sdc, args.top_spef, args.top_activity, args.top_feed_layer,
                    [(name, partition["power"]) for name in args.instances])
    top_pct = judge("top", top)

    # The levels' drops add on each rail
    for net in (POWER_NET, GROUND_NET):
        total = partition_pct[net] + top_pct[net]
        print(f"FIGURE ir_drop_pct_total_{net} {total:.3f}")
        check(f"drop total {net}", total <= TOTAL_PCT, f"{total:.3f}% of {VOLTAGE} V, at most {TOTAL_PCT}%")

    if failures:
        print(f"check_ir: FAIL ({len(failures)}): {', '.join(failures)}")
        sys.exit(1)
    print("check_ir: PASS")


if __name__ == "__main__":
    main()
