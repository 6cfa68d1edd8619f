#!/usr/bin/env python3
"""Count the standard cells that an ECO added, removed, resized or moved, from the two DEFs."""

import argparse
import fnmatch
import re
import sys

COUNT_LINE = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    """Return {name: (master, placement)} from the COMPONENTS section."""
    components = {}
    declared = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                match = COUNT_LINE.match(line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                sys.exit(f"eco_count: {path}: cannot read component '{' '.join(tokens[:4])}'")
            name, master = tokens[1], tokens[2]
            placement = PLACEMENT.search(" ".join(tokens))
            components[name] = (master, placement.groups() if placement else None)
        else:
            sys.exit(f"eco_count: {path}: no complete COMPONENTS section")
    if statement.strip():
        sys.exit(f"eco_count: {path}: unterminated component at the end of the section")
    if len(components) != declared:
        sys.exit(f"eco_count: {path}: {len(components)} components read, {declared} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, required=True, help="largest share of disturbed cells, in percent")
    parser.add_argument("--fill", nargs="+", default=[], help="fill masters, left out of every count")
    parser.add_argument("--macros", nargs="+", default=[], help="macro masters, left out of every count")
    parser.add_argument("--report", help="file that lists every disturbed cell")
    args = parser.parse_args()

    skipped = args.fill + args.macros

    def standard(components):
        return {name: cell for name, cell in components.items()
                if not any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in skipped)}

    base_all = read_components(args.base)
    eco_all = read_components(args.eco)
    base = standard(base_all)
    eco = standard(eco_all)
    if not base:
        sys.exit(f"eco_count: {args.base}: no standard cells")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    resized_and_moved = []
    for name in sorted(set(base) & set(eco)):
        if base[name][0] != eco[name][0]:
            resized.append(name)
            if base[name][1] != eco[name][1]:
                resized_and_moved.append(name)
        elif base[name][1] != eco[name][1]:
            moved.append(name)

    disturbed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * disturbed / len(base)
    passed = share <= args.limit
    lines = [
        f"base: {len(base)} standard cells ({len(base_all) - len(base)} fill and macro instances left out)",
        f"flight: {len(eco)} standard cells",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)} ({len(resized_and_moved)} of them also moved), "
        f"moved {len(moved)}",
        f"disturbed {disturbed} of {len(base)} ({share:.2f} %), limit {args.limit:.2f} %: {'PASS' if passed else 'FAIL'}",
    ]
    print("\n".join(lines))

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
            for kind, names, cells in (("added", added, eco), ("removed", removed, base)):
                for name in names:
                    report.write(f"{kind} {name} {cells[name][0]}\n")
            for name in resized:
                report.write(f"resized {name} {base[name][0]} -> {eco[name][0]}"
                             + (f" {base[name][1]} -> {eco[name][1]}" if name in resized_and_moved else "") + "\n")
            for name in moved:
                report.write(f"moved {name} {eco[name][0]} {base[name][1]} -> {eco[name][1]}\n")

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
