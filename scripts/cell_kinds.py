#!/usr/bin/env python3
"""Count the cells of a final netlist by kind, against the synthesized netlist and the stage DEFs."""

import argparse
import collections
import fnmatch
import re
import sys

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COUNT = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")

# Kinds, first match wins
# A rule gives the kind, the masters it takes and the instance names it
# takes. Cells that the flow adds are told apart by the names that each
# stage gives them. A cell whose name is in the synthesized netlist is
# synthesis's own, whatever its master is now.
KINDS = [
    ("tie cells", r"^sg13g2_tie(hi|lo)$", None),
    ("antenna diodes", r"^sg13g2_antennanp$", None),
    ("clock gates", r"^sg13g2_slgcp_\d+$", None),
    ("scan flip-flops", r"^sg13g2_sdf\w+$", None),
    ("other flip-flops", r"^sg13g2_df\w+$", None),
    ("clock tree buffers", BUFFER.pattern, r"^clkbuf_(leaf_)?\d+(_\d+)*(__f)?_(clk_core|clk_pkt|_\d+_)$"),
    # The routed clock repair gives a sink group a buffer of its own.
    ("clock tree buffers", BUFFER.pattern, r"^clkbuf_own\d+$"),
    ("port buffers", BUFFER.pattern, r"^(input|output)\d+$"),
    ("scan_en tree", BUFFER.pattern, r"^scan_en_tree_\d+_\d+$"),
    ("scan-out gates", r"^sg13g2_and2_\d+$", r"^scan_out_gate_\d+$"),
    ("design-rule repair buffers", BUFFER.pattern, r"^(fanout|load_slew|max_cap)\d+$"),
    ("timing repair buffers", BUFFER.pattern, r"^rebuffer\d+$"),
    ("setup repair logic", r"^sg13g2_\w+$", r"^remap\d+$"),
    ("hold buffers", BUFFER.pattern, r"^hold\d+$"),
    ("synthesized logic", r"^sg13g2_\w+$", "synthesized"),
]
KIND_NAMES = list(dict.fromkeys(kind for kind, _, _ in KINDS))
AMBIGUOUS = "flow name used by synthesis"
COMPILED = [(kind, re.compile(master), name if name in (None, "synthesized") else re.compile(name))
            for kind, master, name in KINDS]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_verilog(path):
    """Return {instance: master} of a flat netlist with one module."""
    cells = {}
    modules = 0
    ended = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.lstrip()
            if stripped.startswith("module "):
                modules += 1
            elif stripped.startswith("endmodule"):
                ended = True
            match = INSTANCE.match(line)
            if not match or match.group(1) in VERILOG_KEYWORDS:
                continue
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            if name in cells:
                sys.exit(f"cell_kinds: {path}: instance {name} appears twice")
            cells[name] = match.group(1)
    if modules != 1:
        sys.exit(f"cell_kinds: {path}: {modules} modules, a flat netlist has one")
    if not ended:
        sys.exit(f"cell_kinds: {path}: ends before endmodule")
    if not cells:
        sys.exit(f"cell_kinds: {path}: no instances")
    return cells


def read_def(path):
    """Return {instance: master} from the COMPONENTS section."""
    cells = {}
    declared = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                match = DEF_COUNT.match(line)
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
                sys.exit(f"cell_kinds: {path}: cannot read component '{' '.join(tokens[:4])}'")
            cells[unescape(tokens[1])] = tokens[2]
        else:
            sys.exit(f"cell_kinds: {path}: no complete COMPONENTS section")
    if len(cells) != declared:
        sys.exit(f"cell_kinds: {path}: {len(cells)} components read, {declared} declared")
    return cells


def classify(name, master, synthesized):
    """Return the kind of one standard cell, or None."""
    for kind, master_rule, name_rule in COMPILED:
        if not master_rule.match(master):
            continue
        if name_rule is None:
            return kind
        if name_rule == "synthesized":
            if name in synthesized:
                return kind
        elif name_rule.match(name):
            # A flow name that synthesis also used would tell nothing apart.
            return AMBIGUOUS if name in synthesized else kind
    return None


def split(cells, apart):
    standard, other = {}, collections.Counter()
    for name, master in cells.items():
        label = next((label for label, patterns in apart if any(fnmatch.fnmatchcase(master, p) for p in patterns)), None)
        if label:
            other[label] += 1
        else:
            standard[name] = master
    return standard, other


def table(header, rows):
    """Format an RST simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                                 for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def function(master):
    return re.sub(r"_\d+$", "", master)


def strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def family(master):
    if BUFFER.match(master):
        return "buffers and inverters"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith(("sg13g2_df", "sg13g2_sdf")):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist, written without fill")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for fill and as a check on the netlist")
    parser.add_argument("--stages", nargs="*", default=[], help="stage DEFs in flow order, for where cells came from")
    parser.add_argument("--fill", nargs="+", default=["sg13g2_fill_*", "sg13g2_decap_*"], help="fill and decap masters")
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_*"], help="macro masters")
    parser.add_argument("--run", default="", help="run name for the report's title")
    parser.add_argument("--report", help="file for the report as well as stdout")
    args = parser.parse_args()

    apart = [("fill and decap", args.fill), ("macros", args.macros)]
    lines = [f"Cell kinds{' of run ' + args.run if args.run else ''}, generated by scripts/cell_kinds.py",
             f"netlist {args.netlist}", f"synthesized netlist {args.synth}", ""]
    failures = []

    synth, synth_apart = split(read_verilog(args.synth), apart)
    final, final_apart = split(read_verilog(args.netlist), apart)

    # DEF against netlist
    if args.def_file:
        placed, placed_apart = split(read_def(args.def_file), apart)
        if placed != final:
            missing = sorted(set(placed) ^ set(final))[:3]
            failures.append(f"DEF and netlist disagree on {len(set(placed) ^ set(final))} cells, such as {missing}")
        if placed_apart["macros"] != final_apart["macros"]:
            failures.append("DEF and netlist disagree on the macros")
        final_apart["fill and decap"] = placed_apart["fill and decap"]

    # Kinds
    kinds = {}
    unknown = []
    for name, master in final.items():
        kind = classify(name, master, synth)
        if kind is None:
            unknown.append(f"no kind for {name} ({master})")
        elif kind == AMBIGUOUS:
            unknown.append(f"{name} ({master}) has a flow name that synthesis also used")
        kinds[name] = kind
    if unknown:
        for failure in unknown[:20]:
            print(f"cell_kinds: {failure}", file=sys.stderr)
        sys.exit(f"cell_kinds: FAIL, {len(unknown)} cells of no kind")

    counts = collections.Counter(kinds.values())
    kept = collections.Counter(kinds[name] for name in final if name in synth)
    resized = collections.Counter(kinds[name] for name in final if name in synth and synth[name] != final[name])
    rows = [[kind, f"{counts[kind]:,}", f"{kept[kind]:,}", f"{resized[kind]:,}", f"{counts[kind] - kept[kind]:,}"]
            for kind in KIND_NAMES]
    total = sum(counts.values())
    rows.append(["total", f"{total:,}", f"{sum(kept.values()):,}", f"{sum(resized.values()):,}",
                 f"{total - sum(kept.values()):,}"])
    lines.append(table(["kind", "cells", "from synthesis", "master changed", "added by the flow"], rows))
    apart_rows = [[label, f"{final_apart[label]:,}"] for label, _ in apart]
    lines += ["", table(["listed apart", "instances"], apart_rows)]
    if total != len(final):
        failures.append(f"kinds add up to {total}, the netlist has {len(final)} standard cells")

    # Synthesis to final
    removed = [name for name in synth if name not in final]
    added = len(final) - sum(kept.values())
    lines += ["", f"synthesized {len(synth):,} standard cells ({synth_apart['macros']} macros apart), "
              f"final {len(final):,}: {len(removed):,} removed, {added:,} added, "
              f"{len(final) - len(synth):+,} ({100.0 * (len(final) - len(synth)) / len(synth):+.1f} %)"]
    if len(synth) - len(removed) + added != len(final):
        failures.append("synthesized - removed + added does not give the final count")
    removed_families = collections.Counter(family(synth[name]) for name in removed)
    swaps = collections.Counter()
    for name in final:
        if name in synth and synth[name] != final[name]:
            before, after = synth[name], final[name]
            if before.startswith("sg13g2_df") and after.startswith("sg13g2_sdf"):
                swaps["scan swap" + (" and resized" if before[-2:] != after[-2:] else "")] += 1
            elif function(before) != function(after):
                swaps["other function"] += 1
            else:
                swaps["upsized" if strength(after) > strength(before) else "downsized"] += 1
    lines += ["", table(["synthesized cells removed", "cells"],
                        [[key, f"{value:,}"] for key, value in removed_families.most_common()]
                        + [["total", f"{len(removed):,}"]])]
    lines += ["", table(["synthesized cells kept, changed", "cells"],
                        [[key, f"{value:,}"] for key, value in swaps.most_common()])]

    # Stages
    if args.stages:
        previous = synth
        origin = {name: "synthesis" for name in final if name in synth}
        stage_rows = []
        stage_names = []
        gone = collections.defaultdict(collections.Counter)
        for path in args.stages:
            stage = re.sub(r"\.def$", "", path.split("/")[-1])
            if stage == "final":
                stage = "/".join(path.split("/")[-2:-1] + ["final"])
            stage_names.append(stage)
            cells, _ = split(read_def(path), apart)
            came = [name for name in cells if name not in previous]
            went = sum(1 for name in previous if name not in cells)
            changed = sum(1 for name in cells if name in previous and previous[name] != cells[name])
            stage_rows.append([stage, f"{len(cells):,}", f"{len(came):,}", f"{went:,}", f"{changed:,}"])
            for name in came:
                if name in final and name not in origin:
                    origin[name] = stage
            for name in previous:
                if name in synth and name not in cells:
                    gone[stage][family(synth[name])] += 1
            previous = cells
        if previous != final:
            failures.append(f"the last stage DEF {args.stages[-1]} does not hold the final netlist's cells")
        lines += ["", table(["stage", "cells", "added", "removed", "master changed"], stage_rows)]
        families = sorted({key for counter in gone.values() for key in counter})
        lines += ["", "Synthesized cells removed, by stage:", "",
                  table(["stage"] + families, [[stage] + [f"{gone[stage][key]:,}" for key in families]
                                               for stage in stage_names if gone[stage]])]
        columns = ["synthesis"] + [stage for stage in stage_names
                                   if any(origin.get(name) == stage for name in final)]
        matrix = collections.defaultdict(collections.Counter)
        for name in final:
            matrix[kinds[name]][origin.get(name, "?")] += 1
        if any(origin.get(name) is None for name in final):
            failures.append("cells of the final netlist that no stage DEF holds")
        lines += ["", "Final cells by the stage that first holds them:", "",
                  table(["kind"] + columns,
                        [[kind] + [f"{matrix[kind][column]:,}" for column in columns]
                         for kind in KIND_NAMES if counts[kind]])]

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
