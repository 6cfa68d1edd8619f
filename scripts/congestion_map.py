#!/usr/bin/env python3
"""Map the global route's congested gcells by layer, and the ECO nets that run through them."""

import argparse
import collections
import hashlib
import math
import re
import statistics
import sys

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s+srcs:(.*?)\n\s*comment: capacity:(\d+) usage:(\d+) "
    r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
ADJUSTMENT = re.compile(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Directions of the signal layers on IHP SG13G2
LAYER_DIRECTION = {"Metal2": "Vertical", "Metal3": "Horizontal", "Metal4": "Vertical", "Metal5": "Horizontal"}
LAYER_ORDER = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    sys.exit(f"congestion_map: {message}")


# Inputs of the global route

def read_report(path):
    text = open(path).read()
    entries = []
    for match in ENTRY.finditer(text):
        direction, sources, capacity, usage, overflow, x0, y0, x1, y1, layer = match.groups()
        entries.append({
            "direction": direction, "capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
            "box": tuple(float(value) for value in (x0, y0, x1, y1)), "layer": layer,
            "nets": [name[4:] for name in sources.split() if name.startswith("net:")]})
    declared = text.count("violation type:")
    if declared == 0 or len(entries) != declared:
        fail(f"{path}: {len(entries)} entries read of {declared}")
    return entries


def read_gcells(path):
    cells = {}
    columns = {}
    rows = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: cannot read '{line.strip()}'")
        layer, column, row = fields[0], int(fields[1]), int(fields[2])
        columns[column] = float(fields[3])
        rows[row] = float(fields[4])
        cells[(layer, column, row)] = (float(fields[5]), float(fields[6]))
    if not cells:
        fail(f"{path}: no gcells")
    return cells, [columns[index] for index in sorted(columns)], [rows[index] for index in sorted(rows)]


def read_adjustments(path):
    adjustments = {}
    for names, value in ADJUSTMENT.findall(open(path).read()):
        first, _, last = names.partition("-")
        span = LAYER_ORDER[LAYER_ORDER.index(first):LAYER_ORDER.index(last or first) + 1]
        for layer in span:
            adjustments[layer] = float(value)
    if set(adjustments) != set(LAYER_ORDER):
        fail(f"{path}: adjustments found for {sorted(adjustments)} only")
    return adjustments


# Library and layout

def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                name = tokens[1]
                macros[name] = {"size": None, "pins": {}, "block": False}
            elif name is None:
                continue
            elif tokens[0] == "CLASS" and tokens[1] == "BLOCK" and pin is None:
                macros[name]["block"] = True
            elif tokens[0] == "SIZE":
                macros[name]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = tokens[1]
                macros[name]["pins"][pin] = [math.inf, math.inf, -math.inf, -math.inf]
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif tokens[0] == "RECT" and pin is not None:
                box = macros[name]["pins"][pin]
                x0, y0, x1, y1 = (float(value) for value in tokens[1:5])
                box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    return macros


def pin_position(macros, master, pin, x, y, orient):
    cell = macros.get(master)
    if cell is None or pin not in cell["pins"]:
        return None
    width, height = cell["size"]
    box = cell["pins"][pin]
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    px, py = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "E": (py, width - px), "W": (height - py, px), "FE": (py, px), "FW": (height - py, width - px),
    }[orient]
    return x + px, y + py


def statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    fail(f"section ends without '{end}'")


def wire_segments(routing):
    """Segments (layer, x0, y0, x1, y1) in um of a net's ROUTED part, and their total length."""
    segments = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        piece = re.sub(r"RECT\s*\([^)]*\)", " ", piece)
        tokens = piece.split(None, 1)
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1] if len(tokens) > 1 else ""
        points = []
        last = None
        position = 0
        for match in POINT.finditer(rest):
            between = rest[position:match.start()].strip()
            position = match.end()
            x, y = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if between and points:
                points = []
            points.append((x, y))
            last = (x, y)
            if len(points) > 1:
                (ax, ay), (bx, by) = points[-2], points[-1]
                if (ax, ay) != (bx, by):
                    segments.append((layer, ax / 1000, ay / 1000, bx / 1000, by / 1000))
    length = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in segments)
    return segments, length


def read_def(path, keep_nets, components_wanted=True, on_segments=None):
    """Die, components, pins and nets of a DEF. Nets keep their segments only where keep_nets says so."""
    layout = {"die": None, "units": None, "components": {}, "pins": {}, "nets": {}}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(value / 1000 for value in values[:4])
            elif line.startswith("COMPONENTS "):
                for statement in statements(lines, "END COMPONENTS"):
                    tokens = statement.split()
                    if not components_wanted:
                        layout["components"][tokens[1]] = None
                        continue
                    placement = PLACEMENT.search(statement)
                    if placement is None:
                        fail(f"{path}: component {tokens[1]} is not placed")
                    x, y, orient = placement.groups()
                    layout["components"][tokens[1]] = (tokens[2], int(x) / 1000, int(y) / 1000, orient)
            elif line.startswith("PINS "):
                for statement in statements(lines, "END PINS"):
                    placement = PLACEMENT.search(statement)
                    if placement:
                        x, y, _ = placement.groups()
                        layout["pins"][statement.split()[1]] = (int(x) / 1000, int(y) / 1000)
            elif line.startswith("NETS "):
                for statement in statements(lines, "END NETS"):
                    head, _, routing = statement.partition("+ ROUTED")
                    name = head.split()[1]
                    routing = "ROUTED" + routing if routing else ""
                    digest = hashlib.sha1(routing.encode()).digest()
                    connections = CONNECTION.findall(head.split("+", 1)[0])
                    net = {"digest": digest, "connections": connections}
                    segments, net["length"] = wire_segments(routing)
                    if on_segments:
                        on_segments(name, segments)
                    if keep_nets(name, digest):
                        net["segments"] = segments
                    layout["nets"][name] = net
    if layout["units"] != 1000 or layout["die"] is None or not layout["nets"]:
        fail(f"{path}: units, die area or nets missing")
    return layout


def half_perimeter(layout, macros, net):
    points = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            if pin in layout["pins"]:
                points.append(layout["pins"][pin])
            continue
        master, x, y, orient = layout["components"][instance]
        point = pin_position(macros, master, pin, x, y, orient)
        if point is None:
            fail(f"no pin {pin} of {master} in the LEF files")
        points.append(point)
    if len(points) < 2:
        return None
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


# Congestion by layer

def layer_overflow(entries, cells, columns, rows):
    """Overflowed gcells per layer, {layer: {(column, row): overflow}}, checked against the report."""
    pitch_x = columns[1] - columns[0]
    pitch_y = rows[1] - rows[0]
    by_layer = collections.defaultdict(dict)
    for entry in entries:
        column = round(entry["box"][0] / pitch_x)
        row = round(entry["box"][1] / pitch_y)
        entry["gcell"] = (column, row)
        layers = [layer for layer in LAYER_ORDER if LAYER_DIRECTION[layer] == entry["direction"]]
        total = 0
        entry["layers"] = {}
        for layer in layers:
            capacity, usage = cells[(layer, column, row)]
            over = int(usage - capacity)
            if over > 0:
                by_layer[layer][(column, row)] = over
                entry["layers"][layer] = over
                total += over
        if total != entry["overflow"]:
            fail(f"gcell {column},{row}: the layers add up to {total}, the report says {entry['overflow']}")
    return by_layer


def nearby_macros(box, macros_placed, reach):
    near = []
    for name, (x0, y0, x1, y1) in macros_placed.items():
        dx = max(x0 - box[2], box[0] - x1, 0)
        dy = max(y0 - box[3], box[1] - y1, 0)
        distance = math.hypot(dx, dy)
        if distance <= reach:
            near.append((distance, name))
    return [name for _, name in sorted(near)]


def clusters(entries, gap):
    """Groups of congested gcells no more than gap gcells apart."""
    remaining = {entry["gcell"]: entry for entry in entries}
    groups = []
    while remaining:
        seed, entry = remaining.popitem()
        group = [entry]
        frontier = [seed]
        while frontier:
            column, row = frontier.pop()
            for other in list(remaining):
                if abs(other[0] - column) <= gap and abs(other[1] - row) <= gap:
                    group.append(remaining.pop(other))
                    frontier.append(other)
        groups.append(group)
    return sorted(groups, key=lambda group: -sum(entry["overflow"] for entry in group))


def crossings(segments, by_layer, pitch):
    """Gcells with overflow on a segment's own layer that the segment runs through."""
    hits = set()
    for layer, x0, y0, x1, y1 in segments:
        congested = by_layer.get(layer)
        if not congested:
            continue
        for column in range(int(min(x0, x1) // pitch), int(max(x0, x1) // pitch) + 1):
            for row in range(int(min(y0, y1) // pitch), int(max(y0, y1) // pitch) + 1):
                if (column, row) in congested:
                    hits.add((layer, column, row))
    return hits


class TrackCount:
    """Detailed-route wires across the middle of each overflowed gcell, along the gcell's own layer."""

    def __init__(self, by_layer, pitch):
        self.by_layer = by_layer
        self.pitch = pitch
        self.tracks = collections.defaultdict(set)

    def __call__(self, name, segments):
        pitch = self.pitch
        for layer, x0, y0, x1, y1 in segments:
            congested = self.by_layer.get(layer)
            if not congested:
                continue
            if LAYER_DIRECTION[layer] == "Vertical" and x0 == x1:
                fixed, low, high = x0, min(y0, y1), max(y0, y1)
            elif LAYER_DIRECTION[layer] == "Horizontal" and y0 == y1:
                fixed, low, high = y0, min(x0, x1), max(x0, x1)
            else:
                continue
            across = int(fixed // pitch)
            for along in range(math.ceil(low / pitch - 0.5), math.floor(high / pitch - 0.5) + 1):
                gcell = (across, along) if LAYER_DIRECTION[layer] == "Vertical" else (along, across)
                if gcell in congested:
                    self.tracks[(layer, gcell)].add(fixed)

    def summary(self, cells, adjustments, layer):
        gcells = list(self.by_layer.get(layer, {}))
        if not gcells:
            return "none"
        counts = {gcell: len(self.tracks.get((layer, gcell), ())) for gcell in gcells}
        derated = {gcell: cells[(layer, *gcell)][0] - math.ceil(cells[(layer, *gcell)][0] * adjustments[layer])
                   for gcell in gcells}
        over = sum(1 for gcell in gcells if counts[gcell] > derated[gcell])
        full = [gcell for gcell in gcells if counts[gcell] >= cells[(layer, *gcell)][0]]
        worst = max(gcells, key=lambda gcell: counts[gcell])
        full_text = ", ".join(f"({c * self.pitch:.1f}, {r * self.pitch:.1f})" for c, r in full) or "none"
        return (f"{len(gcells)} gcells, wires across mean {statistics.mean(counts.values()):.1f}, "
                f"most {counts[worst]} of {cells[(layer, *worst)][0]:.0f} tracks; "
                f"over the derated capacity in {over}; every track taken at {full_text}")


# Picture

OVERFLOW_CLASSES = [(1, 1, 0xffd700, "1 track"), (2, 2, 0xff8c00, "2 tracks"),
                    (3, 4, 0xe00000, "3 to 4 tracks"), (5, 99, 0x8000a0, "5 to 8 tracks")]


def draw(path, die, macros_placed, entries, eco_segments, marker, title):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(layer, string, x, y, size):
        label = db.DText(string, x, y)
        label.size = size
        top.shapes(layer).insert(label)

    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    wire_layer = layout.layer(4, 0)
    class_layers = [layout.layer(10 + index, 0) for index in range(len(OVERFLOW_CLASSES))]
    frame_layer = layout.layer(20, 0)

    x0, y0, x1, y1 = die
    for edge in ((x0, y0, x1, y0 + 4), (x0, y1 - 4, x1, y1), (x0, y0, x0 + 4, y1), (x1 - 4, y0, x1, y1)):
        box(die_layer, *edge)
    for name, (mx0, my0, mx1, my1) in macros_placed.items():
        box(macro_layer, mx0, my0, mx1, my1)
        short = name.replace(".macro", "").replace("\\", "")
        text(label_layer, short, mx0 + 8, (my0 + my1) / 2 - 12, 24)

    for _, ax, ay, bx, by in eco_segments:
        box(wire_layer, min(ax, bx) - 1.5, min(ay, by) - 1.5, max(ax, bx) + 1.5, max(ay, by) + 1.5)

    half = marker / 2
    for entry in entries:
        ex0, ey0, ex1, ey1 = entry["box"]
        cx, cy = (ex0 + ex1) / 2, (ey0 + ey1) / 2
        for index, (low, high, _, _) in enumerate(OVERFLOW_CLASSES):
            if low <= entry["overflow"] <= high:
                box(class_layers[index], cx - half, cy - half, cx + half, cy + half)
        if entry["direction"] == "Horizontal":
            box(frame_layer, cx - half - 4, cy - half - 4, cx + half + 4, cy + half + 4)

    # Legend above the die
    lx, ly = x0, y1 + 40
    text(label_layer, title, lx, ly + 70, 30)
    for index, (_, _, _, name) in enumerate(OVERFLOW_CLASSES):
        box(class_layers[index], lx, ly, lx + 36, ly + 36)
        text(label_layer, name, lx + 48, ly + 4, 26)
        lx += 330
    box(frame_layer, lx, ly - 4, lx + 44, ly + 40)
    text(label_layer, "horizontal edge", lx + 56, ly + 4, 26)
    lx += 330
    box(wire_layer, lx, ly + 14, lx + 60, ly + 22)
    text(label_layer, "flight ECO wire through overflow", lx + 72, ly + 4, 26)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "20")
    view.set_config("bitmap-oversampling", "1")
    view.show_layout(layout, False)
    view.clear_layers()

    def style(source, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    style("2/0", 0xc8d2e6, 0x506080, 0)
    style("1/0", 0x000000, 0x000000, 0)
    style("4/0", 0x10a040, 0x10a040, 0)
    style("20/0", 0x0060ff, 0x0060ff, 1, 2)
    for index, (_, _, colour, _) in enumerate(OVERFLOW_CLASSES):
        style(f"{10 + index}/0", colour, colour, 0)
    style("3/0", 0x202020, 0x202020, 0)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 20, y0 - 20, x1 + 20, y1 + 150))
    view.save_image(path, 1400, 1150)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--gcells", required=True, help="per-layer gcell capacity and usage of the same route")
    parser.add_argument("--adjustments", required=True, help="script that sets the layer adjustments")
    parser.add_argument("--base-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--eco-def", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--summary", help="file for the tables (else standard output)")
    parser.add_argument("--run", default="cong9", help="run name printed on the picture")
    parser.add_argument("--marker", type=float, default=22.0, help="side of a gcell's marker in um")
    args = parser.parse_args()

    out = open(args.summary, "w") if args.summary else sys.stdout

    print(f"# written by scripts/congestion_map.py ({args.run}) from {args.report}", file=out)
    entries = read_report(args.report)
    cells, columns, rows = read_gcells(args.gcells)
    adjustments = read_adjustments(args.adjustments)
    by_layer = layer_overflow(entries, cells, columns, rows)
    pitch = columns[1] - columns[0]

    directions = collections.Counter(entry["direction"] for entry in entries)
    print(f"report: {len(entries)} gcell edges, {directions['Horizontal']} horizontal, "
          f"{directions['Vertical']} vertical, {sum(e['overflow'] for e in entries)} tracks over", file=out)
    print("\nlayer   adjustment  capacity/gcell  derated  gcells over  tracks over  largest  reserve", file=out)
    for layer in LAYER_ORDER:
        over = by_layer.get(layer, {})
        capacities = collections.Counter(cells[(l, c, r)][0] for (l, c, r) in cells if l == layer)
        capacity = capacities.most_common(1)[0][0]
        reserve = math.ceil(capacity * adjustments[layer])
        print(f"{layer:7} {adjustments[layer]:10.2f} {capacity:15.0f} {capacity - reserve:8.0f} "
              f"{len(over):12} {sum(over.values()):12} {max(over.values(), default=0):8} {reserve:8}", file=out)
    beyond = [(layer, gcell, over) for layer, cellmap in by_layer.items() for gcell, over in cellmap.items()
              if over > math.ceil(cells[(layer, *gcell)][0] * adjustments[layer])]
    print(f"gcells whose overflow exceeds the tracks the adjustment holds back: {len(beyond)}", file=out)

    # Layout
    macros = read_lef(args.lef)
    base_tracks = TrackCount(by_layer, pitch)
    base = read_def(args.base_def, keep_nets=lambda name, digest: False, components_wanted=False,
                    on_segments=base_tracks)
    base_digest = {name: net["digest"] for name, net in base["nets"].items()}

    def keep_eco(name, digest):
        return base_digest.get(name) != digest

    eco_tracks = TrackCount(by_layer, pitch)
    eco = read_def(args.eco_def, keep_nets=keep_eco, on_segments=eco_tracks)

    print("\ndetailed route in the overflowed gcells, on the overflowed layer", file=out)
    for layer in LAYER_ORDER:
        print(f"  {layer} base: {base_tracks.summary(cells, adjustments, layer)}", file=out)
        print(f"  {layer} ECO:  {eco_tracks.summary(cells, adjustments, layer)}", file=out)

    macros_placed = {}
    for name, (master, x, y, orient) in eco["components"].items():
        if macros.get(master, {}).get("block"):
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros_placed[name] = (x, y, x + width, y + height)

    # Regions
    print(f"\nmacros: {len(macros_placed)}", file=out)
    for name, placed in sorted(macros_placed.items(), key=lambda item: (-item[1][1], item[1][0])):
        print(f"  {name:40} {placed[0]:8.1f} {placed[1]:8.1f} {placed[2]:8.1f} {placed[3]:8.1f}", file=out)
    print("\nregion  gcells  tracks over  box (um)                             layers (gcells)        beside", file=out)
    for index, group in enumerate(clusters(entries, 3), 1):
        xs0 = min(entry["box"][0] for entry in group)
        ys0 = min(entry["box"][1] for entry in group)
        xs1 = max(entry["box"][2] for entry in group)
        ys1 = max(entry["box"][3] for entry in group)
        layers = collections.Counter(layer for entry in group for layer in entry["layers"])
        near = nearby_macros((xs0, ys0, xs1, ys1), macros_placed, 30.0)
        layer_text = " ".join(f"{layer[-1]}:{count}" for layer, count in sorted(layers.items()))
        near_text = ", ".join(name.replace(".macro", "").replace("\\", "") for name in near) or "-"
        print(f"{index:6} {len(group):7} {sum(e['overflow'] for e in group):12}  "
              f"({xs0:6.1f},{ys0:6.1f})-({xs1:6.1f},{ys1:6.1f})  M{layer_text:20}  {near_text}", file=out)

    # ECO nets
    base_components = set(base["components"])
    added = {name for name, (master, *_) in eco["components"].items()
             if name not in base_components and not master.startswith(("sg13g2_fill", "sg13g2_decap"))}
    changed = {name: net for name, net in eco["nets"].items() if "segments" in net and net["segments"]}
    new_nets = {name for name in changed if name not in base["nets"]}
    on_added = {name for name, net in changed.items()
                if any(instance in added for instance, _ in net["connections"])}

    nets_of_instance = collections.defaultdict(set)
    for name, net in eco["nets"].items():
        for instance, _ in net["connections"]:
            if instance in added:
                nets_of_instance[instance].add(name)

    def family(name):
        seen = {name}
        frontier = [name]
        while frontier:
            for instance, _ in eco["nets"][frontier.pop()]["connections"]:
                if instance in added:
                    for other in nets_of_instance[instance] - seen:
                        seen.add(other)
                        frontier.append(other)
        return seen

    rows_out = []
    eco_segments = []
    for name, net in changed.items():
        hits = crossings(net["segments"], by_layer, pitch)
        hpwl = half_perimeter(eco, macros, net)
        base_net = base["nets"].get(name)
        base_length = base_net["length"] if base_net else None
        family_length = None
        if base_net:
            members = family(name)
            family_length = sum(eco["nets"][member]["length"] for member in members)
        rows_out.append((name, net["length"], hpwl, base_length, family_length, hits))
        if hits:
            eco_segments.extend(net["segments"])

    crossing = [row for row in rows_out if row[5]]

    def kind(name):
        return "new net" if name in new_nets else "on an added buffer" if name in on_added else "neighbour"

    kinds = collections.Counter()
    for name, *_ in crossing:
        kinds[kind(name)] += 1
    print(f"\nECO: {len(added)} cells added, {len(changed)} nets with new wiring "
          f"({len(new_nets)} new, {len(on_added - new_nets)} old nets on an added cell, "
          f"{len(changed) - len(on_added | new_nets)} old nets rerouted beside them)", file=out)
    print(f"ECO nets through an overflowed gcell on the overflowed layer: {len(crossing)} "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})", file=out)
    crossed = collections.Counter(layer for row in crossing for layer, _, _ in row[5])
    gcells_hit = {(layer, column, row) for entry in crossing for layer, column, row in entry[5]}
    print(f"gcell crossings by layer: {dict(sorted(crossed.items()))}; distinct gcells: {len(gcells_hit)}", file=out)

    def ratios(selection, index):
        values = [row[1] / row[index] for row in selection if row[index]]
        if not values:
            return "none"
        return (f"n={len(values)} median {statistics.median(values):.2f} "
                f"mean {statistics.mean(values):.2f} max {max(values):.2f}")

    groups = [("all ECO nets", rows_out), ("through overflow", crossing),
              ("elsewhere", [row for row in rows_out if not row[5]])]
    groups += [(f"through overflow, {label}", [row for row in crossing if kind(row[0]) == label])
               for label in ("new net", "on an added buffer", "neighbour")]
    for label, selection in groups:
        print(f"\n{label}: {len(selection)} nets, wire {sum(row[1] for row in selection):.0f} um", file=out)
        print(f"  wire / half-perimeter:       {ratios(selection, 2)}", file=out)
        print(f"  wire / base wire, same name: {ratios(selection, 3)}", file=out)
        family_rows = [(row[0], row[4], row[2], row[3]) for row in selection if row[3]]
        values = [length / base_length for _, length, _, base_length in family_rows if base_length]
        if values:
            print(f"  net and its added buffers' nets / base wire: n={len(values)} median "
                  f"{statistics.median(values):.2f} max {max(values):.2f}", file=out)

    print("\nnet                                      wire um   hpwl um  wire/hpwl  base um  gcells", file=out)
    for name, length, hpwl, base_length, _, hits in sorted(crossing, key=lambda row: -row[1] / (row[2] or row[1])):
        ratio = f"{length / hpwl:9.2f}" if hpwl else "        -"
        base_text = f"{base_length:8.1f}" if base_length is not None else "       -"
        hpwl_text = f"{hpwl:9.1f}" if hpwl is not None else "        -"
        layers = collections.Counter(layer for layer, _, _ in hits)
        print(f"{name:40} {length:8.1f} {hpwl_text} {ratio} {base_text}  "
              f"{' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items()))}", file=out)

    if args.png:
        title = (f"{args.run}: {len(entries)} gcell edges over derated capacity, base route9 "
                 f"(markers {args.marker:.0f} um, gcell {pitch:.1f} um; scripts/congestion_map.py)")
        draw(args.png, eco["die"], macros_placed, entries, eco_segments, args.marker, title)


if __name__ == "__main__":
    main()
