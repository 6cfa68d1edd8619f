#!/usr/bin/env python3
"""Compare the port slacks that flow/port_slacks.tcl wrote for two sets of constraints."""

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                slacks[fields[0]] = tuple(float(field) for field in fields[1:])
            except ValueError:
                sys.exit(f"compare_port_slacks: {path}:{number}: cannot read '{line.strip()}'")
    if not slacks:
        sys.exit(f"compare_port_slacks: {path}: no ports")
    return slacks


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    # The layout tool measures the hand-off arrivals and sta the slacks, and
    # their delay calculations part by up to 0.7 ps on the clock tree.
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    other = read_slacks(args.other)
    if set(reference) != set(other):
        sys.exit(f"compare_port_slacks: ports differ: only in {args.reference} "
                 f"{sorted(set(reference) - set(other))}, only in {args.other} {sorted(set(other) - set(reference))}")

    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    for port in sorted(reference):
        for check, first, second in zip(worst, reference[port], other[port]):
            gap = difference(first, second)
            if worst[check][1] is None or gap > worst[check][0]:
                worst[check] = (gap, port)
    for check, (gap, port) in worst.items():
        print(f"{check}: largest difference {gap:.6f} ns at {port} over {len(reference)} ports")
    if max(gap for gap, _ in worst.values()) > args.tolerance:
        sys.exit(f"compare_port_slacks: slacks differ by more than {args.tolerance} ns")


if __name__ == "__main__":
    main()
