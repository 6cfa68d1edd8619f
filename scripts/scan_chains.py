#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist for the scan testbench."""

import argparse
import re
import sys
from collections import defaultdict, deque

SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_sdfbbp_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
LATCHES = ("sg13g2_dllrq_", "sg13g2_dlhq_", "sg13g2_dllr_", "sg13g2_dlhr_", "sg13g2_dlhrq_")
PORT_GATES = ("sg13g2_and2_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
INVERTED = 1 << 31

STATEMENT_HEAD = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", re.S)


def net_name(text):
    """Escaped names lose their backslash, so that either spelling matches."""
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            head = STATEMENT_HEAD.match(statement)
            if not head or not head.group(1).startswith(("sg13g2_", "RM_")):
                continue
            cell, name = head.group(1), net_name(head.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(head.group(3)) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "X", "Y", "GCLK") or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        # A port driven through an assign is reached from the net behind it.
        self.port_of = {source: port for port, source in self.alias.items()}

    def is_a(self, name, prefixes):
        return self.cells[name].startswith(prefixes)

    def source_port(self, net):
        """Port that drives net through buffers and pairs of inverters, or
        None. Timing repair can buffer a port's net with inverter pairs."""
        parity = 0
        for _ in range(64):
            if net not in self.driver:
                return net if parity == 0 else None
            name, _pin = self.driver[net]
            if self.is_a(name, INVERTERS):
                parity ^= 1
                net = self.pins[name]["A"]
            elif self.is_a(name, BUFFERS):
                net = self.pins[name]["A"]
            else:
                return None
        return None

    def clock_port(self, flop):
        net = self.pins[flop].get("CLK")
        for _ in range(256):
            if net is None:
                return "open"
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            if self.is_a(name, BUFFERS + INVERTERS):
                net = self.pins[name]["A"]
            elif self.is_a(name, CLOCK_GATES):
                net = self.pins[name]["CLK"]
            else:
                return "logic"
        return "loop"

    def next_stops(self, net, parity):
        """Scan data pins and ports that net reaches through buffers,
        inverters, lockup latches and the test_mode gate in front of scan_out."""
        stops = []
        seen = set()
        queue = deque([(net, parity)])
        while queue:
            net, parity = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                stops.append((("port", self.port_of[net]), parity))
            elif net.startswith("scan_out["):
                stops.append((("port", net), parity))
            for name, pin in self.sinks.get(net, []):
                outputs = self.pins[name]
                if self.is_a(name, SCAN_FLOPS) and pin == "SCD":
                    stops.append((("flop", name), parity))
                elif self.is_a(name, BUFFERS) and pin == "A":
                    queue.append((outputs["X"], parity))
                elif self.is_a(name, INVERTERS) and pin == "A":
                    queue.append((outputs["Y"], parity ^ 1))
                elif self.is_a(name, LATCHES) and pin == "D":
                    queue.append((outputs["Q"], parity))
                elif self.is_a(name, PORT_GATES) and pin in ("A", "B"):
                    other = outputs["B" if pin == "A" else "A"]
                    if self.source_port(other) == "test_mode":
                        queue.append((outputs["X"], parity))
        return stops


def trace(netlist, chain):
    """Follow one chain; returns its flops, polarity and any fault."""
    start = f"scan_in[{chain}]"
    flops = []
    on_chain = set()
    stops = netlist.next_stops(start, 0)
    while True:
        if not stops:
            where = flops[-1] if flops else start
            return flops, 0, f"broken after {where}: it reaches no scan data pin and no scan_out"
        if len(stops) > 1:
            where = flops[-1] if flops else start
            targets = ", ".join(name for (_kind, name), _parity in stops[:3])
            return flops, 0, f"branches after {where} to {targets}"
        (kind, name), parity = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, parity, f"ends on {name}"
            return flops, parity, None
        if name in on_chain:
            return flops, parity, f"loops back to {name}"
        flops.append(name)
        on_chain.add(name)
        pins = netlist.pins[name]
        stops = []
        if "Q" in pins:
            stops += netlist.next_stops(pins["Q"], parity)
        if "Q_N" in pins:
            stops += netlist.next_stops(pins["Q_N"], parity ^ 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", required=True,
                        help="$readmemh file, one word a chain: the length, and bit 31 for an inverting chain")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = [name for name in netlist.cells if netlist.is_a(name, SCAN_FLOPS)]
    faults = []
    rows = []
    words = []
    chained = 0
    for chain in range(args.chains):
        flops, parity, fault = trace(netlist, chain)
        clocks = sorted({netlist.clock_port(flop) for flop in flops})
        length = 0 if fault else len(flops)
        port = f"scan_out[{chain}]"
        if not fault and length == 0:
            fault = "has no flip-flop"
        elif not fault and len(clocks) > 1:
            fault = "mixes clocks " + " and ".join(clocks)
        elif not fault and port in netlist.alias and port in netlist.driver:
            # The length stays, so that the simulation shows what the second driver does.
            fault = f"has a second driver on {port}: {netlist.driver[port][0]}"
        if fault:
            faults.append(f"chain {chain} {fault}")
        chained += len(flops)
        words.append(length | (INVERTED if parity else 0))
        rows.append((chain, length, ",".join(clocks) or "-", "inverted" if parity else "plain",
                     flops[0] if flops else "-", flops[-1] if flops else "-",
                     "fault" if fault else "ok"))

    with open(args.lengths, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    with open(args.report, "w") as handle:
        handle.write("chain\tlength\tclock\tpolarity\tfirst\tlast\tstatus\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
        handle.write(f"scan flip-flops {len(scan_flops)}, on chains {chained}\n")
        for fault in faults:
            handle.write(f"fault: {fault}\n")

    for chain, length, clock, polarity, *_rest, status in rows:
        print(f"chain {chain:2d}: {length:5d} flip-flops on {clock}, {polarity}, {status}")
    print(f"scan flip-flops {len(scan_flops)}, on chains {chained}")
    for fault in faults:
        print(f"fault: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
