#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into plain wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in args.port:
        header, count = re.subn(r",\s*\\?%s\s*(?=[,)])" % re.escape(port), "", header)
        if count != 1:
            raise SystemExit(f"drop_port: {port} is not in the port list once")
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_port: no output declaration of {port}")
    open(args.output, "w").write(header + body)


if __name__ == "__main__":
    main()
