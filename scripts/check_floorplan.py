#!/usr/bin/env python3
"""Check the floorplan, pins, macros, keep-outs and scan chains of a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")


def read_lef_cells(paths):
    """Size in um and output pins of every MACRO in the LEF files."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs[name].add(pin)
    return sizes, outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def records(body):
    """The '- name ... ;' records of a DEF section, joined onto one line."""
    return [" ".join(part.split()) for part in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def clean(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]

        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        xs, ys = [], []
        for x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x) / self.dbu, int(y) / self.dbu
            xs += [x, x + int(count_x) * int(step_x) / self.dbu]
            ys += [y]
        self.row_height = 3.78
        self.core = [min(xs), min(ys), max(xs), max(ys) + self.row_height] if rows else None

        self.components = {}
        for record in records(section(text, "COMPONENTS")):
            fields = record.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            self.components[clean(fields[0])] = (fields[1], location)

        self.pins = {}
        for record in records(section(text, "PINS")):
            name = clean(record.split()[0])
            layer = re.search(r"\+ LAYER (\S+)", record)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if re.search(r"\+ USE (POWER|GROUND)", record):
                continue
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
            )

        self.blockages = []
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
            self.blockages.append([int(v) / self.dbu for v in match.groups()])

        self.net_pins = {}
        self.pin_net = {}
        self.route_layers = set()
        for record in records(section(text, "NETS")):
            name = clean(record.split()[0])
            connections = [(clean(inst), clean(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])]
            self.net_pins[name] = connections
            for connection in connections:
                self.pin_net[connection] = name
            self.route_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", record))
        self.special_text = section(text, "SPECIALNETS")


def area(layout, sizes):
    return sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values())


def bbox(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF of the floorplan with scan flip-flops, before any repair")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--utilization", type=float, required=True, help="highest starting utilization")
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height, um")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--macro-spacing", type=float, required=True, help="least gap between two macros, um")
    parser.add_argument("--signal-layers", required=True, help="router's signal layers, as LOW-HIGH")
    parser.add_argument("--core-chains", type=int, required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef_cells(args.lef)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Outline and starting utilization
    start = Layout(args.start_def)
    core = start.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area(start, sizes) / core_area
    check(utilization <= args.utilization + 0.01,
          f"starting utilization {utilization:.3f}, at most {args.utilization:.2f}")

    layout = Layout(args.placed)
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width - args.die[0]) < 0.005 and abs(height - args.die[1]) < 0.005,
          f"outline {width:.2f} x {height:.2f} um, against {args.die[0]:.2f} x {args.die[1]:.2f} um")

    # Pin sides
    def side(position):
        x, y = position
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    wanted = [
        (r"chan_", {"west"}),
        (r"res_|clk_pkt$|rst_pkt_n$", {"east"}),
        (r"scan_|test_mode$", {"south"}),
        (r"clk_core$|rst_core_n$", {"south", "west"}),
    ]
    for pattern, sides in wanted:
        names = [name for name in layout.pins if re.match(pattern, name)]
        wrong = [name for name in names if layout.pins[name][1] is None or side(layout.pins[name][1]) not in sides]
        check(names and not wrong, f"{len(names)} pins /{pattern}/ on {'/'.join(sorted(sides))}" + (f", not {wrong[:3]}" if wrong else ""))
    corner = [name for name in ("clk_core", "rst_core_n")
              if name in layout.pins and layout.pins[name][1]
              and (layout.pins[name][1][0] - die[0]) + (layout.pins[name][1][1] - die[1]) > 100.0]
    check(not corner, "clk_core and rst_core_n within 100 um of the southwest corner")

    # Macros
    macros = {name: (master, location) for name, (master, location) in layout.components.items()
              if master.startswith("RM_IHPSG13")}
    kinds = defaultdict(int)
    for master, _ in macros.values():
        kinds[master] += 1
    rings = kinds["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    workspaces = kinds["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    tables = kinds["RM_IHPSG13_1P_256x32_c2_bm_bist"]
    check(rings == 8 and tables == 2 and workspaces in (2, 4),
          f"SRAM macros: {rings} rings, {workspaces} workspaces, {tables} floor and mask")
    for name, (master, location) in sorted(macros.items()):
        orientation = location[2] if location else None
        box = bbox(location, sizes[master]) if location else None
        check(orientation in ("N", "FS"), f"{name} orientation {orientation}")
        if box is None:
            continue
        # The pins lie on the macro's bottom edge in N and its top edge in FS;
        # the side they face must be open core, not the core's edge.
        if orientation == "N":
            facing = box[1] - layout.core[1]
        else:
            facing = layout.core[3] - box[3]
        check(facing >= 2 * args.halo, f"{name} pin edge {facing:.1f} um from the core's edge")
        halo = [max(box[0] - args.halo, layout.core[0]), max(box[1] - args.halo, layout.core[1]),
                min(box[2] + args.halo, layout.core[2]), min(box[3] + args.halo, layout.core[3])]
        covered = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01
                      and b[3] >= halo[3] - 0.01 for b in layout.blockages)
        check(covered, f"{name} keep-out of {args.halo} um is a placement blockage")

    # No two macros abut: the kit's SRAMs draw Metal2 within 0.025 um of
    # their edge, so abutting ones break the Metal2 spacing rule there.
    boxes = sorted((name, bbox(location, sizes[master])) for name, (master, location) in macros.items() if location)
    close = []
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < args.macro_spacing:
                close.append(f"{name_a} and {name_b} {gap:.2f} um")
    check(not close, f"macros at least {args.macro_spacing} um apart" + (f", not {'; '.join(close[:3])}" if close else ""))

    halos = [[bbox(location, sizes[master])[0] - args.halo, bbox(location, sizes[master])[1] - args.halo,
              bbox(location, sizes[master])[2] + args.halo, bbox(location, sizes[master])[3] + args.halo]
             for master, location in macros.values() if location]
    intruders = []
    for name, (master, location) in layout.components.items():
        if master.startswith("RM_IHPSG13") or location is None:
            continue
        box = bbox(location, sizes[master])
        if any(box[0] < h[2] - 0.001 and box[2] > h[0] + 0.001 and box[1] < h[3] - 0.001 and box[3] > h[1] + 0.001
               for h in halos):
            intruders.append(name)
    check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{', such as ' + intruders[0] if intruders else ''})")

    # Scan chains
    masters = {name: master for name, (master, _) in layout.components.items()}

    def driver(net):
        for inst, pin in layout.net_pins.get(net, []):
            if inst == "PIN":
                return "PIN", pin
            if pin in outputs.get(masters.get(inst, ""), ()):
                return inst, pin
        return None, None

    def clock_of(inst):
        net = layout.pin_net.get((inst, "CLK"))
        for _ in range(64):
            source, pin = driver(net)
            if source == "PIN":
                return pin
            if source is None:
                return None
            master = masters[source]
            if master.startswith("sg13g2_slgcp"):
                net = layout.pin_net.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = layout.pin_net.get((source, "A"))
            else:
                return None
        return None

    def next_scan_inputs(net):
        """SCD pins and scan output ports fed by the net, through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.net_pins.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = masters.get(inst, "")
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = next(iter(outputs[master]))
                    queue.append(layout.pin_net.get((inst, out)))
                elif inst.startswith("scan_out_gate_") and pin == "A":
                    queue.append(layout.pin_net.get((inst, "X")))
        return found

    chains = []
    broken = []
    chained = set()
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in layout.pins:
            break
        members = []
        net = layout.pin_net.get(("PIN", port))
        end = None
        while net is not None and len(members) < 100000:
            targets = next_scan_inputs(net)
            flops = [t for t in targets if t[0] != "PIN"]
            ports = [t for t in targets if t[0] == "PIN"]
            if len(flops) + len(ports) != 1:
                broken.append(f"{port} after {members[-1] if members else port}: {len(flops)} scan inputs, {len(ports)} ports")
                break
            if ports:
                end = ports[0][1]
                break
            inst = flops[0][0]
            members.append(inst)
            net = layout.pin_net.get((inst, "Q"))
        chains.append((port, end, members))
        chained.update(members)

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    check(len(chains) == args.core_chains + 1 and not broken,
          f"{len(chains)} scan chains traced" + (f", broken: {broken[:2]}" if broken else ""))
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flip-flops on a chain")
    for port, end, members in chains:
        clocks = {clock_of(inst) for inst in members}
        index = port[len("scan_in["):-1]
        check(end == f"scan_out[{index}]", f"{port} ends at {end}")
        check(len(clocks) == 1 and None not in clocks, f"{port}: {len(members)} flip-flops on {sorted(map(str, clocks))}")
        if members:
            check("stage1" not in members[-1], f"{port} does not end on a synchronizer's first stage ({members[-1]})")
    core_chains = [c for c in chains if {clock_of(i) for i in c[2]} == {"clk_core"}]
    packet_chains = [c for c in chains if {clock_of(i) for i in c[2]} == {"clk_pkt"}]
    check(len(core_chains) == args.core_chains and len(packet_chains) == 1,
          f"{len(core_chains)} clk_core chains and {len(packet_chains)} clk_pkt chain")

    # Layers
    low, high = args.signal_layers.split("-")
    check(low in SIGNAL_STACK and high in SIGNAL_STACK and SIGNAL_STACK.index(low) <= SIGNAL_STACK.index(high),
          f"router's signal layers {args.signal_layers} within Metal1 to Metal5")
    pin_layers = {layer for layer, _ in layout.pins.values() if layer}
    check(pin_layers <= set(SIGNAL_STACK), f"signal pin layers {sorted(pin_layers)}")
    check(layout.route_layers <= set(SIGNAL_STACK), f"signal wiring layers {sorted(layout.route_layers) or 'none yet'}")
    check("TopMetal2" not in layout.special_text and "TopMetal2" not in layout.route_layers, "TopMetal2 unused")

    print(f"{len(failures)} of the checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
