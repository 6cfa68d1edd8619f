#!/usr/bin/env python3
"""Holds the routed layout to the flow's own reports: router DRC markers,
setup and hold slack of the final repair, and the clock report. A miss passes
only where signoff/pending lists it under the project's own key."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


CHECKS = ["router_drc", "flow_slack", "clock_tree"]


def read(path):
    with open(path) as f:
        return f.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS, help="checks to make")
    parser.add_argument("--prefix", default="", help="put before each key, for another revision")
    arguments = parser.parse_args()
    keys = pending_keys(arguments.pending)
    failures = []

    def judge(key, ok, text):
        key = arguments.prefix + key
        if ok:
            print("pass  %s: %s" % (key, text))
        elif key in keys:
            print("open  %s: %s (listed in %s)" % (key, text, arguments.pending))
        else:
            print("FAIL  %s: %s" % (key, text))
            failures.append(key)

    # Router markers after the ECO
    if "router_drc" in arguments.only:
        markers = len(re.findall(r"^violation type:", read(arguments.flow + "/11_eco.drc.rpt"), re.M))
        judge("router_drc", markers == 0, "%d router DRC markers" % markers)

    # Final repair's slack
    if "flow_slack" in arguments.only:
        log = read(arguments.flow + "/final.log")
        found = {}
        for kind, value in re.findall(r"^(worst slack max|worst slack min|tns max) (-?[\d.]+)", log, re.M):
            found[kind] = float(value)
        if len(found) < 3:
            print("FAIL  flow_setup: final.log lacks 'worst slack max', 'worst slack min' or 'tns max'")
            failures.append(arguments.prefix + "flow_setup")
        else:
            judge("flow_setup", found["worst slack max"] >= 0,
                  "setup WNS %.3f ns, TNS %.3f ns" % (found["worst slack max"], found["tns max"]))
            judge("flow_hold", found["worst slack min"] >= 0, "hold WNS %.3f ns" % found["worst slack min"])

    # Clock tree
    if "clock_tree" in arguments.only:
        report = read(arguments.flow + "/clock_report.txt").strip().splitlines()
        if not report or report[-1] not in ("PASS", "FAIL"):
            print("FAIL  clock_tree: clock_report.txt has no verdict")
            failures.append(arguments.prefix + "clock_tree")
        else:
            judge("clock_tree", report[-1] == "PASS", "; ".join(" ".join(line.split()) for line in report[:-1]))

    print("route gate: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
