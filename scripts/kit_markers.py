#!/usr/bin/env python3
"""Count the markers of the kit's DRC deck, run on the block's GDS, and fail
on any marker that does not lie wholly inside one of the kit's SRAMs.

The SRAMs are the kit's own layouts and are read as black boxes by the
sign-off command too; markers inside them are listed by rule, not counted
against the block. The deck merges the tables of one call into one report:
every report named with --report must exist and parse, and every table named
with --table must have a log in the run folder that says it completed, or
the check fails.

usage: kit_markers.py --run DIR --def FINAL.def --lef SRAM.lef ...
                      --report FILE ... --table NAME ...
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path|text|float|string|[a-z-]+):")


def macro_boxes(def_path, lef_paths):
    """Placed outline of each macro instance, in um."""
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"kit_markers: {def_path} has no complete COMPONENTS section")
    boxes = []
    for record in re.split(r"^\s*- ", components.group(1), flags=re.M)[1:]:
        words = record.split()
        if len(words) < 2 or words[1] not in sizes:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not place:
            sys.exit(f"kit_markers: macro {words[0]} is not placed")
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        width, height = sizes[words[1]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((words[0], x, y, x + width, y + height))
    if not boxes:
        sys.exit("kit_markers: no macro of the given LEF files is placed in the DEF")
    return boxes


def marker_extent(text):
    """Bounding box of a marker's value, or None for a value without coordinates."""
    kind = SHAPE.match(text.strip())
    if not kind or kind.group(1) not in ("polygon", "box", "edge-pair", "edge", "path"):
        return None
    numbers = [float(n) for n in NUMBER.findall(text[kind.end():])]
    if kind.group(1) == "path":
        numbers = numbers[: len(numbers) - len(numbers) % 2]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run", required=True, help="folder of the deck's .lyrdb reports")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a kit SRAM")
    parser.add_argument("--table", action="append", required=True, help="a table that must have completed")
    parser.add_argument("--report", action="append", required=True, help="a merged report of the deck")
    args = parser.parse_args()

    boxes = macro_boxes(args.def_path, args.lef)
    run = Path(args.run)
    failed = False
    for table in args.table:
        logs = sorted(run.glob(f"*_{table}.log"))
        done = f"KLayout DRC run for tables '{table}' completed"
        if len(logs) != 1 or done not in logs[0].read_text(errors="replace"):
            print(f"table {table}: {len(logs)} logs, no completion line, FAIL")
            failed = True
        else:
            print(f"table {table}: completed")
    block = Counter()
    inside = Counter()
    for report in args.report:
        path = run / report
        if not path.is_file():
            print(f"report {report}: missing, FAIL")
            failed = True
            continue
        try:
            root = ET.parse(path).getroot()
        except ET.ParseError as error:
            print(f"report {report}: does not parse ({error}), FAIL")
            failed = True
            continue
        items = root.find("items")
        if items is None:
            print(f"report {report}: has no items section, FAIL")
            failed = True
            continue
        count = 0
        for item in items.findall("item"):
            count += 1
            rule = (item.findtext("category") or "?").strip("'")
            values = [v.text or "" for v in item.iter("value")]
            extents = [e for e in (marker_extent(v) for v in values) if e]
            where = None
            if extents:
                x0 = min(e[0] for e in extents)
                y0 = min(e[1] for e in extents)
                x1 = max(e[2] for e in extents)
                y1 = max(e[3] for e in extents)
                for name, bx0, by0, bx1, by1 in boxes:
                    if bx0 <= x0 and by0 <= y0 and x1 <= bx1 and y1 <= by1:
                        where = name
                        break
            if where:
                inside[rule] += 1
            else:
                block[rule] += 1
        print(f"report {report}: {count} markers")
    for rule, count in sorted(inside.items()):
        print(f"inside the kit's SRAMs: {rule}: {count}")
    for rule, count in sorted(block.items()):
        print(f"in the block: {rule}: {count}")
    total = sum(block.values())
    print(f"kit DRC: {len(args.table)} tables, {total} markers in the block, "
          f"{sum(inside.values())} inside the kit's SRAMs")
    if failed or total:
        print("kit DRC: FAIL")
        return 1
    print("kit DRC: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
