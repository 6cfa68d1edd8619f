#!/usr/bin/env python3
"""Hold an ECO's layout to its base: the macros' places and the supply nets' special wiring."""

import argparse
import collections
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
WIRE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+")


def statements(path, section):
    """Yield the statements of one DEF section, each as one line."""
    found = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if not found:
                if re.match(rf"^{section}\s+\d+\s*;", line):
                    found = True
                continue
            if line.startswith(f"END {section}"):
                if statement.strip():
                    sys.exit(f"check_frozen_layout: {path}: unterminated statement in {section}")
                return
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                yield " ".join(statement.split())
                statement = ""
    sys.exit(f"check_frozen_layout: {path}: no complete {section} section")


def macros(path, masters):
    placed = {}
    for statement in statements(path, "COMPONENTS"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            sys.exit(f"check_frozen_layout: {path}: cannot read component '{statement[:60]}'")
        if tokens[2] not in masters:
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            sys.exit(f"check_frozen_layout: {path}: macro {tokens[1]} is not placed")
        placed[tokens[1]] = (tokens[2],) + placement.groups()
    return placed


def special_wiring(path):
    """Return {net: (connections, Counter of wire segments)} and the segments' layers."""
    nets = {}
    for statement in statements(path, "SPECIALNETS"):
        match = WIRE_START.search(statement)
        head = statement[:match.start()] if match else statement.rstrip(" ;")
        tokens = head.split()
        if len(tokens) < 2 or tokens[0] != "-":
            sys.exit(f"check_frozen_layout: {path}: cannot read special net '{statement[:60]}'")
        wiring = statement[match.start():].rstrip(" ;") if match else ""
        segments = [" ".join(part.split()) for part in re.split(r"\s+NEW\s+|\+\s*(?:ROUTED|FIXED|COVER)\s+", wiring)
                    if part.strip()]
        nets[tokens[1]] = (" ".join(tokens[2:]), collections.Counter(segments))
    return nets


def layer_of(segment):
    return segment.split()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base layout")
    parser.add_argument("eco", help="final DEF after the ECO")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"], help="supply nets")
    args = parser.parse_args()
    failures = []

    # Macros
    base_macros = macros(args.base, set(args.macros))
    eco_macros = macros(args.eco, set(args.macros))
    if not base_macros:
        failures.append(f"no macro of {args.macros} in {args.base}")
    for name in sorted(set(base_macros) | set(eco_macros)):
        before, after = base_macros.get(name), eco_macros.get(name)
        if before != after:
            failures.append(f"macro {name}: was {before}, is {after}")
    print(f"macros: {len(base_macros)} in the base, {len(eco_macros)} after the ECO")

    # Supply wiring
    base_nets = special_wiring(args.base)
    eco_nets = special_wiring(args.eco)
    for net in args.supplies:
        if net not in base_nets:
            failures.append(f"supply net {net} has no special wiring in {args.base}")
            continue
        if net not in eco_nets:
            failures.append(f"supply net {net} has no special wiring in {args.eco}")
            continue
        base_connections, base_segments = base_nets[net]
        eco_connections, eco_segments = eco_nets[net]
        if base_connections != eco_connections:
            failures.append(f"supply net {net}: connections or attributes differ")
        layers = collections.Counter(layer_of(segment) for segment in base_segments.elements())
        print(f"{net}: {sum(base_segments.values())} wires and vias in the base, "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        for kind, difference in (("missing", base_segments - eco_segments), ("added", eco_segments - base_segments)):
            if difference:
                by_layer = collections.Counter(layer_of(segment) for segment in difference.elements())
                example = next(iter(difference))
                failures.append(f"supply net {net}: {sum(difference.values())} wires {kind} after the ECO ("
                                + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
                                + f"), e.g. {example}")
    extra = sorted(set(eco_nets) - set(base_nets))
    if extra:
        failures.append(f"special nets only after the ECO: {extra}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"frozen layout: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
