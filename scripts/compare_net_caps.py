#!/usr/bin/env python3
"""Extracted wire capacitance against its estimate, net by net, in bins of the estimate.

Reads two files of flow/swr_top/net_caps.tcl (name, wire fF, pin fF), the estimate first.
"""
import argparse
import statistics
import sys


def read(path):
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            caps[fields[0]] = float(fields[1])
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    estimate = read(args.estimate)
    extracted = read(args.extracted)
    common = [name for name in estimate if name in extracted and estimate[name] > 0]
    if len(common) < 0.9 * len(estimate):
        sys.exit(f"only {len(common)} of {len(estimate)} nets match by name")
    print("estimate_fF nets sum_ratio median_ratio p90_ratio")
    for low, high in [(0, 10), (10, 20), (20, 50), (50, 100), (100, 200), (200, 400), (400, float("inf"))]:
        names = [name for name in common if low <= estimate[name] < high]
        if not names:
            continue
        ratios = sorted(extracted[name] / estimate[name] for name in names)
        total = sum(extracted[name] for name in names) / sum(estimate[name] for name in names)
        print(f"{low}-{high} {len(names)} {total:.2f} {statistics.median(ratios):.2f} "
              f"{ratios[int(0.9 * len(ratios))]:.2f}")
    total = sum(extracted[name] for name in common) / sum(estimate[name] for name in common)
    print(f"all {len(common)} {total:.2f}")


if __name__ == "__main__":
    main()
