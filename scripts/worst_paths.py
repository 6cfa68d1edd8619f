#!/usr/bin/env python3
"""The worst paths of a sign-off timing report, as a table.

Reads a path report of the static timer (setup.rpt or hold.rpt of a
sign-off run's timing folder) and prints the N paths with the least slack:
start, end, path group, slack and logic depth. The depth counts the cells on
the data path after the launching register or port, buffers and inverters
included, with the buffers and inverters also given apart.

A report with no path, a path without a slack line or a slack that is not a
number stops the script, so a report that it cannot read is never a pass.

Usage: worst_paths.py REPORT [-n N] [--rst]
"""

import argparse
import re
import sys

# A driving pin's line carries fanout and load before slew, delay and time.
CELL = re.compile(r"^\s*\d+\s+[\d.]+\s+[\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            fail(f"path from {start} without an endpoint or a slack line")
        arrival = block.split("data arrival time")[0]
        # The data path begins at the launching register's output or at the input port.
        lines = arrival.splitlines()
        begin = 0
        for index, line in enumerate(lines):
            if re.search(r"/(CLK|CLK_N|A_CLK)\s+\(", line):
                begin = index + 1
        cells = []
        for line in lines[begin:]:
            match = CELL.match(line)
            if match and "/" in line:
                cells.append(match.group(3))
        # The first cell after the clock pin is the register itself.
        if begin and cells:
            cells = cells[1:]
        buffers = sum(1 for cell in cells if re.match(r"sg13g2_(buf|inv|dlygate)", cell))
        paths.append({
            "start": start,
            "end": end_match.group(1),
            "group": group_match.group(1) if group_match else "-",
            "slack": float(slack_match.group(1)),
            "depth": len(cells),
            "buffers": buffers,
        })
    if not paths:
        fail("no path in the report")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("-n", type=int, default=5)
    parser.add_argument("--rst", action="store_true", help="print an RST table")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))
    paths = sorted(parse(text), key=lambda path: path["slack"])[:args.n]
    rows = [(p["start"], p["end"], p["group"], f"{p['slack']:+.3f}", f"{p['depth']} ({p['buffers']})") for p in paths]
    header = ("start", "end", "group", "slack (ns)", "depth (buffers)")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    if args.rst:
        print(line)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(line if args.rst else "")
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    if args.rst:
        print(line)


if __name__ == "__main__":
    main()
