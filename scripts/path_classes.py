#!/usr/bin/env python3
"""Group the paths of scripts/path_classes.tcl by class, with the clock skew that each takes."""
import json
import re
import sys


def unit(pin):
    if re.match(r"g_slice\[\d+\]\.u_slice/", pin):
        register = pin.split("/", 1)[1]
        if re.match(r"e[234]_", register):
            return "slice E2 to E4"
        if re.match(r"e1_", register):
            return "slice E1"
        if "u_sram" in register:
            return "slice SRAM"
        return "slice other"
    for prefix, name in (("u_scoreboard", "scoreboard"), ("u_engine", "engine"), ("u_xbar", "crossbar"),
                         ("g_port", "ports"), ("u_walker_if", "walker interface"),
                         ("u_fabric_if", "fabric interface"), ("u_regs", "registers"), ("u_apb", "APB"),
                         ("u_reset", "resets")):
        if pin.startswith(prefix):
            return name
    return "pins" if "/" not in pin else "other"


def latency(points):
    return points[-1]["arrival"] * 1e12 if points else None


def main():
    for kind in ("setup", "hold"):
        path = f"{sys.argv[1]}.{kind}.json"
        with open(path) as stream:
            text = stream.read()
        # the report may be preceded by the timer's warnings
        checks = json.loads(text[text.index("{"):])["checks"]
        classes = {}
        for check in checks:
            key = (unit(check["startpoint"]), unit(check["endpoint"]))
            slack = check["slack"] * 1e12
            # a path from or to a pin of the block has one register clock, so no skew
            launch = latency(check.get("source_clock_path", []))
            capture = latency(check.get("target_clock_path", []))
            pins = "/" not in check["startpoint"] or "/" not in check["endpoint"]
            skew = None if pins or launch is None or capture is None else capture - launch
            entry = classes.setdefault(key, [0, slack, skew])
            entry[0] += 1
            if slack < entry[1]:
                entry[1], entry[2] = slack, skew
        print(f"{kind}: {len(checks)} endpoints in {path}")
        for (start, end), (count, slack, skew) in sorted(classes.items(), key=lambda item: item[1][1]):
            clocks = "no register pair" if skew is None else f"capture minus launch clock {skew:+.1f} ps"
            print(f"  {start} -> {end}: {count} endpoints, worst {slack:+.1f} ps, {clocks}")


main()
