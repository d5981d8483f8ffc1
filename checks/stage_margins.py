#!/usr/bin/env python3
"""Stage setup margins: each stage's WNS at the slow corner against the signed-off WNS."""

import argparse
import json
import re
import sys


def place_wns(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"worst slack max\s+(-?[0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no 'worst slack max' line")


def corner_wns(path, corner="slow"):
    with open(path) as report:
        for line in report:
            match = re.match(rf"{corner}\s+setup slack\s+(-?[0-9.]+)\s+TNS", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no '{corner} setup slack' line")


def signoff_wns(path, figure):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if figure not in figures or figures[figure] is None:
        raise ValueError(f"{path}: no figure {figure}")
    return 1000.0 * float(figures[figure])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--place", required=True, help="placement report")
    parser.add_argument("--cts", required=True, help="clock tree report")
    parser.add_argument("--route", required=True, help="report on repaired global routes")
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--figure", default="setup_slack_func_SS_ns")
    parser.add_argument("--margins", required=True, help="ps for each stage, as place=56,cts=44,route=33")
    args = parser.parse_args()

    margins = {}
    for item in args.margins.split(","):
        stage, value = item.split("=")
        margins[stage.strip()] = float(value)
    if set(margins) != {"place", "cts", "route"}:
        sys.exit(f"stage margins: need place, cts and route, got {sorted(margins)}")

    try:
        final = signoff_wns(args.signoff, args.figure)
        stages = {
            "place": (args.place, place_wns(args.place)),
            "cts": (args.cts, corner_wns(args.cts)),
            "route": (args.route, corner_wns(args.route)),
        }
    except (OSError, ValueError) as error:
        sys.exit(f"stage margins: FAIL, {error}")

    print(f"signed-off WNS {final:+.1f} ps ({args.figure} in {args.signoff})")
    print(f"{'stage':6} {'WNS ps':>8} {'minus final':>12} {'margin':>7}  result  report")
    failed = 0
    for stage, (path, wns) in stages.items():
        difference = wns - final
        good = abs(difference) <= margins[stage]
        failed += not good
        print(f"{stage:6} {wns:+8.1f} {difference:+12.1f} {margins[stage]:7.1f}  {'pass' if good else 'FAIL':6}  {path}")
    print(f"stage margins: {'PASS' if not failed else f'FAIL, {failed} stage(s) outside their margin'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
