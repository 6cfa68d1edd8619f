#!/usr/bin/env python3
"""Clock gates and their register groups in a synthesized netlist.

Reads a flat gate-level netlist (the synthesis output, build/synth/ief.v)
and reports:

  - the clock gates (sg13g2_slgcp_1) by the number of flip-flops whose CLK
    pin is on the gate's GCLK net, in size bands, with the explicit gates of
    the RTL listed apart;
  - the enable sets: gates that share one GATE net, and their total size;
  - the flip-flops on no gate, by clock and by register name (bit indices
    folded), so that each group can be given a reason.

A flip-flop whose clock net is neither a port clock nor a gate's GCLK stops
the script, as do a netlist without flip-flops and an instance whose pins it
cannot read, so that a fault in the reading is never a zero.

Usage: gate_groups.py NETLIST [--ungated N]   (N: how many register names to list)
"""

import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq")
CLOCK_PORTS = ("clk_core", "clk_pkt")
BANDS = ((1, 2), (3, 5), (6, 16), (17, 32), (33, 64), (65, 256), (257, 10**9))

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"gate_groups: {message}", file=sys.stderr)
    sys.exit(1)


def register_name(instance):
    name = instance.lstrip("\\").strip()
    name = re.sub(r"\$_.*$", "", name)          # synthesis's cell kind suffix
    name = re.sub(r"_reg(\[.*)?$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--ungated", type=int, default=40)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(str(error))

    gates = {}          # GCLK net -> (name, GATE net)
    flops = []          # (name, CLK net)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell == GATE_CELL:
            if not {"GCLK", "GATE", "CLK"} <= pins.keys():
                fail(f"clock gate {name} without GCLK, GATE or CLK")
            gates[pins["GCLK"]] = (name.lstrip("\\").strip(), pins["GATE"])
        elif cell.startswith(FLOP_PREFIXES):
            if "CLK" not in pins:
                fail(f"flip-flop {name} without CLK")
            flops.append((name, pins["CLK"]))
    if not flops:
        fail("no flip-flop found")

    behind = collections.defaultdict(list)
    ungated = collections.defaultdict(collections.Counter)
    for name, clock in flops:
        if clock in gates:
            behind[clock].append(name)
        elif clock in CLOCK_PORTS:
            ungated[clock][register_name(name)] += 1
        else:
            fail(f"flip-flop {name} on clock net {clock}, neither a port clock nor a gate output")

    explicit = {g: n for g, (n, _) in gates.items() if n.endswith("gate_cell")}
    inferred = {g for g in gates if g not in explicit}
    empty = [gates[g][0] for g in gates if g not in behind]

    total = len(flops)
    gated = sum(len(v) for v in behind.values())
    print(f"netlist                  {args.netlist}")
    print(f"flip-flops               {total}")
    print(f"behind a clock gate      {gated} ({100.0 * gated / total:.1f} %)")
    print(f"clock gates              {len(gates)}: {len(inferred)} inferred, {len(explicit)} in the RTL, "
          f"{len(empty)} with no flip-flop")
    print()
    print("inferred gates by flip-flops behind them")
    for low, high in BANDS:
        sizes = [len(behind[g]) for g in inferred if low <= len(behind[g]) <= high]
        label = f"{low}-{high}" if high < 10**9 else f"{low} and more"
        print(f"  {label:<12} {len(sizes):>6} gates {sum(sizes):>7} flip-flops")
    sizes = sorted(len(behind[g]) for g in inferred)
    if sizes:
        print(f"  smallest {sizes[0]}, largest {sizes[-1]}, mean {sum(sizes) / len(sizes):.1f}")
    sets = collections.defaultdict(list)
    for g in inferred:
        sets[gates[g][1]].append(len(behind[g]))
    print(f"  enable sets {len(sets)}; of them split over several gates {sum(1 for v in sets.values() if len(v) > 1)}")
    print()
    print("gates of the RTL (indices folded: gates, flip-flops behind each)")
    folded = collections.defaultdict(list)
    for g, name in explicit.items():
        folded[re.sub(r"\[\d+\]", "[]", name)].append(len(behind[g]))
    for name, sizes in sorted(folded.items()):
        spread = f"{min(sizes)}" if min(sizes) == max(sizes) else f"{min(sizes)}-{max(sizes)}"
        print(f"  {name:<52} {len(sizes):>4} x {spread}")
    print()
    count = sum(sum(c.values()) for c in ungated.values())
    print(f"flip-flops on no gate    {count}")
    for clock in CLOCK_PORTS:
        registers = ungated[clock]
        print(f"  {clock}: {sum(registers.values())}")
        for name, number in registers.most_common(args.ungated):
            print(f"    {number:>5}  {name}")
        rest = sum(registers.values()) - sum(n for _, n in registers.most_common(args.ungated))
        if rest:
            print(f"    {rest:>5}  in {len(registers) - min(len(registers), args.ungated)} more registers")


if __name__ == "__main__":
    main()
