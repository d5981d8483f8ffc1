#!/usr/bin/env python3
"""Sort the setup endpoints that checks/period_timing.tcl wrote into the speed plan's classes."""
import argparse
import collections
import json
import re
import sys

# First match wins. Each class: name, then a test on (start point, end point, path group).
CLASSES = [
    ("register port (cfg_clk)", lambda s, e, g: g == "cfg_clk" or "u_csr.cfg_" in e or s.startswith("cfg_")),
    ("scan", lambda s, e, g: s.startswith("scan_") or e.startswith("scan_")),
    ("input ports to clock-gate enables", lambda s, e, g: "/" not in s and e.endswith("/ENA")),
    ("input ports to registers", lambda s, e, g: "/" not in s),
    ("output ports", lambda s, e, g: "/" not in e),
    ("clock-gate enables", lambda s, e, g: e.endswith("/ENA")),
    ("idle counters of the bank gates", lambda s, e, g: e.startswith("u_idle_bank")),
    ("other idle counters", lambda s, e, g: e.startswith("u_idle")),
    ("swap engine", lambda s, e, g: e.startswith("u_swap.")),
    ("cache hit to operand registers", lambda s, e, g: re.match(r"u_cache\.opnd_", e) is not None),
    ("bank read and crossbar", lambda s, e, g: e.startswith(("u_bank", "u_xbar.")) or "u_bank" in s),
    ("scheduler from the write-around queue", lambda s, e, g: e.startswith("u_sched.") and s.startswith("u_wbq.")),
    ("scheduler pick and credit", lambda s, e, g: e.startswith("u_sched.")),
    ("register port read word", lambda s, e, g: e.startswith("u_csr.")),
    ("cache other", lambda s, e, g: e.startswith("u_cache.")),
    ("write-around queue", lambda s, e, g: e.startswith("u_wbq.")),
]


def classify(start, end, group):
    for name, test in CLASSES:
        if test(start, end, group):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="JSON paths from checks/period_timing.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack (ps)")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    text = open(args.paths).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"period_classes: no paths in {args.paths}")
    checks = json.loads(text[start:])["checks"]

    classes = collections.defaultdict(list)
    for check in checks:
        slack = check["slack"] * 1e12
        if slack >= args.below:
            continue
        source = check.get("source_clock_path") or []
        target = check.get("target_clock_path") or []
        launch = source[-1]["arrival"] * 1e12 if source else float("nan")
        capture = target[-1]["arrival"] * 1e12 if target else float("nan")
        cells = sum(1 for pin in check["source_path"] if pin["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN")))
        name = classify(check["startpoint"], check["endpoint"], check.get("path_group", ""))
        classes[name].append((slack, check["startpoint"], check["endpoint"], launch, capture, cells))

    lines = [f"{'class':40s} {'below':>6s} {'failing':>7s} {'worst ps':>9s} {'launch ps':>9s} {'capture ps':>10s} {'cells':>5s}  worst path"]
    for name, rows in sorted(classes.items(), key=lambda item: min(row[0] for row in item[1])):
        worst = min(rows)
        failing = sum(1 for row in rows if row[0] < 0)
        lines.append(f"{name:40s} {len(rows):6d} {failing:7d} {worst[0]:9.1f} {worst[3]:9.1f} {worst[4]:10.1f} {worst[5]:5d}  "
                     f"{worst[1]} -> {worst[2]}")
    total = sum(len(rows) for rows in classes.values())
    failing = sum(1 for rows in classes.values() for row in rows if row[0] < 0)
    lines.append(f"{'all':40s} {total:6d} {failing:7d}")
    lines.append(f"below: endpoints under {args.below:g} ps; failing: under 0 ps; launch and capture: clock arrival at the registers")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
