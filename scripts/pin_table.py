#!/usr/bin/env python3
"""Print the block's pins by edge as an RST table, from the PINS section of a DEF."""

import argparse
import re
import sys

DIE_AREA = re.compile(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
PINS_LINE = re.compile(r"^PINS\s+(\d+)\s*;")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("north", "south", "east", "west")


class DefError(Exception):
    pass


def orient(x, y, orientation):
    """Place a shape point of a pin at its orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in turns:
        raise DefError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_pins(path):
    """Return (die, units, pins), with pins as {name: (use, [(layer, box)])} in DEF units."""
    die = units = declared = None
    pins = {}
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                if match := UNITS.match(line):
                    units = int(match.group(1))
                elif match := DIE_AREA.match(line):
                    die = tuple(int(value) for value in match.groups())
                elif match := PINS_LINE.match(line):
                    declared = int(match.group(1))
                continue
            if line.startswith("END PINS"):
                break
            statement += line
            if ";" not in line:
                continue
            tokens = statement.split()
            if tokens[0] != "-":
                raise DefError(f"unparsed pin statement: {statement.strip()[:80]}")
            name = tokens[1]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            placement = PLACEMENT.search(statement)
            shapes = SHAPE.findall(statement)
            if not placement or not shapes:
                raise DefError(f"pin {name} has no placement or no shape")
            origin_x, origin_y = int(placement.group(1)), int(placement.group(2))
            boxes = []
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (int(value) for value in corners)
                ax, ay = orient(x1, y1, placement.group(3))
                bx, by = orient(x2, y2, placement.group(3))
                boxes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                      origin_x + max(ax, bx), origin_y + max(ay, by))))
            pins[name] = (use, boxes)
            statement = ""
        else:
            raise DefError("no complete PINS section")
    if die is None or units is None:
        raise DefError("no DIEAREA or UNITS line before the PINS section")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, the section holds {len(pins)}")
    return die, units, pins


def edge_of(box, die):
    """The die edge that a pin shape touches, or None."""
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touched = [edge for edge, hit in zip(EDGES, (y2 == top, y1 == bottom, x2 == right, x1 == left)) if hit]
    return touched[0] if len(touched) == 1 else None


def ranges(names):
    """Join bus bits into ranges, highest bit first: res_data[63:0]."""
    buses = {}
    singles = []
    for name in names:
        if match := BUS_BIT.match(name):
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort(reverse=True)
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous - 1:
                previous = bit
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return parts


def table_rows(die, units, pins):
    """Rows of (edge, signals, layer, count, span) for the signal pins, one for each bus or single pin."""
    groups = {}
    for name, (use, boxes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(boxes) != 1:
            raise DefError(f"signal pin {name} has {len(boxes)} shapes")
        layer, box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            raise DefError(f"pin {name} at ({box[0] / units:.2f}, {box[1] / units:.2f}) um is off every edge")
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        match = BUS_BIT.match(name)
        family = match.group(1) if match else name
        groups.setdefault((edge, family, layer), []).append((name, along / units))
    rows = []
    for edge in EDGES:
        members_of_edge = sorted((min(position for _, position in members), key, members)
                                 for key, members in groups.items() if key[0] == edge)
        if not members_of_edge:
            rows.append((edge, "none", "\\-", "0", "\\-"))
        for _, (_, _, layer), members in members_of_edge:
            positions = [position for _, position in members]
            span = f"{positions[0]:.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
            rows.append((edge, ", ".join(ranges(name for name, _ in members)), layer, str(len(members)), span))
    return rows


def supply_rows(units, pins):
    """Rows of (net, layer, straps, x span) for the supply pins."""
    rows = []
    for name, (use, boxes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in boxes})
        centres = [(box[0] + box[2]) / 2 / units for _, box in boxes]
        rows.append((name, ", ".join(layers), str(len(boxes)), f"{min(centres):.2f} to {max(centres):.2f}"))
    return rows


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--same-as", metavar="DEF",
                        help="fail unless this DEF has the same die and the same pins, shape for shape")
    args = parser.parse_args()

    try:
        die, units, pins = read_pins(args.def_file)
        rows = table_rows(die, units, pins)
        if args.same_as:
            other = read_pins(args.same_as)
            if other != (die, units, pins):
                names = set(pins) | set(other[2])
                differ = sorted(name for name in names if pins.get(name) != other[2].get(name))
                shown = ", ".join(differ[:5]) or "die area or units"
                raise DefError(f"{args.same_as} differs from {args.def_file}: {len(differ)} pins ({shown})")
    except (OSError, DefError, ValueError) as error:
        print(f"pin_table: {error}: FAIL", file=sys.stderr)
        return 1

    print(".. Generated by scripts/pin_table.py from the PINS section of the final DEF.")
    print()
    print(rst_table(("edge", "signals", "layer", "pins", "position along the edge (um)"), rows))
    print()
    print(rst_table(("supply", "layer", "straps", "strap centres in x (um)"), supply_rows(units, pins)))
    if args.same_as:
        print()
        print(f".. {args.same_as} has the same {len(pins)} pins.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
