#!/usr/bin/env python3
"""Clock insertion delay, skew across the hierarchy and partition tap balance, from the flat timing sessions."""

import argparse
import os
import sys

failures = []


def fail(message):
    print(f"check_clock: ERROR: {message}", flush=True)
    sys.exit(2)


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_arrivals(path):
    if not os.path.isfile(path):
        fail(f"missing clock arrivals {path}: run the flat timing first")
    registers = {}
    taps = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["kind", "pin", "early_ns", "late_ns"]:
            fail(f"{path}: no header line of kind, pin, early_ns and late_ns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("register", "tap"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                early, late = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: no clock arrival at {fields[1]}: {line.strip()}")
            # Midway between the early and late arrival, so that the 5% derates cancel
            latency = (early + late) / 2
            if fields[0] == "register":
                registers[fields[1]] = latency
            else:
                taps[fields[1]] = latency
    if not registers:
        fail(f"{path}: no register clock pin")
    return registers, taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="output folder of the flat timing")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--instances", nargs="+", default=[f"u_group{group}" for group in range(4)])
    parser.add_argument("--insertion-max", type=float, default=5.1, help="ns")
    parser.add_argument("--skew-max", type=float, default=0.6, help="ns")
    parser.add_argument("--tap-spread-max", type=float, default=0.120, help="ns")
    args = parser.parse_args()

    for corner in args.corners:
        path = os.path.join(args.flat, f"{args.mode}_{corner}", "clock.tsv")
        print(f"check_clock: reading {path}", flush=True)
        registers, taps = read_arrivals(path)

        # Insertion delay and skew over every register
        latest = max(registers, key=registers.get)
        earliest = min(registers, key=registers.get)
        insertion = registers[latest]
        skew = insertion - registers[earliest]
        print(f"  {len(registers)} registers, earliest {registers[earliest]:.3f} ns at {earliest}, "
              f"latest {insertion:.3f} ns at {latest}")
        for level in ["top"] + args.instances:
            own = [latency for pin, latency in registers.items()
                   if (pin.startswith(level + "/") if level != "top"
                       else not any(pin.startswith(instance + "/") for instance in args.instances))]
            if own:
                print(f"  {level}: {len(own)} registers from {min(own):.3f} to {max(own):.3f} ns")
        print(f"FIGURE clock_insertion_ns_{corner} {insertion:.3f}")
        print(f"FIGURE clock_skew_ns_{corner} {skew:.3f}")
        check(f"insertion delay {corner}", insertion <= args.insertion_max,
              f"{insertion:.3f} ns, at most {args.insertion_max} ns")
        check(f"skew {corner}", skew <= args.skew_max, f"{skew:.3f} ns, at most {args.skew_max} ns")

        # Tap of each partition: the latest arrival on the net of its clock pin
        arrivals = {}
        for instance in args.instances:
            pins = [pin for pin in taps if pin.startswith(instance + "/")]
            if not pins:
                fail(f"{path}: no tap of {instance}")
            arrivals[instance] = max(taps[pin] for pin in pins)
            print(f"  tap {instance}: {arrivals[instance]:.3f} ns over {len(pins)} pins")
        spread = max(arrivals.values()) - min(arrivals.values())
        print(f"FIGURE clock_tap_spread_ps_{corner} {spread * 1000:.1f}")
        check(f"taps {corner}", spread <= args.tap_spread_max,
              f"{spread * 1000:.1f} ps between the partitions' clock pins, at most {args.tap_spread_max * 1000:.0f} ps")

    if failures:
        print(f"check_clock: FAIL ({len(failures)}): {', '.join(failures)}")
        sys.exit(1)
    print("check_clock: PASS")


if __name__ == "__main__":
    main()
