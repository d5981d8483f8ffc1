#!/usr/bin/env python3
"""Cells and leakage of a placed DEF by threshold-voltage flavour, from the typical Liberty views."""
import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def liberty_files(settings, corner):
    text = open(settings).read()
    match = re.search(r"^set LIBS_%s \{([^}]*)\}" % corner.upper(), text, re.M)
    if not match:
        sys.exit(f"vt_leakage: no LIBS_{corner.upper()} in {settings}")
    return match.group(1).split()


def cell_leakage(files):
    """Mean of each cell's VDD leakage states, in pW."""
    leakage = {}
    for path in files:
        cell = None
        values = []
        pending = None
        for line in open(path):
            start = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if start:
                if cell is not None and values:
                    leakage[cell] = sum(values) / len(values)
                cell, values, pending = start.group(1), [], None
                continue
            value = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)\s*;", line)
            if value and pending is None and cell is not None:
                pending = float(value.group(1))
                continue
            power = re.match(r"\s*related_pg_pin\s*:\s*(\w+)\s*;", line)
            if power and pending is not None:
                if power.group(1) == "VDD":
                    values.append(pending)
                pending = None
            if re.match(r"\s*(pin|timing|internal_power)\s*\(", line):
                pending = None
        if cell is not None and values:
            leakage[cell] = sum(values) / len(values)
    return leakage


def def_masters(path):
    masters = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"vt_leakage: no components in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+")
    parser.add_argument("--settings", default="build/tech/settings.tcl")
    parser.add_argument("--corner", default="typical")
    args = parser.parse_args()

    leakage = cell_leakage(liberty_files(args.settings, args.corner))
    print(f"{'layout':40s} {'flavour':7s} {'cells':>7s} {'share':>7s} {'leakage mW':>11s} {'per cell nW':>12s}")
    for path in args.def_files:
        masters = def_masters(path)
        cells = collections.Counter()
        power = collections.Counter()
        unknown = 0
        for master, count in masters.items():
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavour or master.startswith(PHYSICAL_ONLY):
                continue
            if master not in leakage:
                unknown += count
                continue
            name = FLAVOURS[flavour.group(1)]
            cells[name] += count
            power[name] += count * leakage[master]
        if unknown:
            sys.exit(f"vt_leakage: {unknown} cells of {path} have no leakage in the {args.corner} views")
        total = sum(cells.values())
        for name in ("LVT", "RVT", "SLVT"):
            print(f"{path:40s} {name:7s} {cells[name]:7d} {100.0 * cells[name] / total:6.1f}% "
                  f"{power[name] * 1e-9:11.4f} {power[name] / max(cells[name], 1) * 1e-3:12.2f}")
        print(f"{path:40s} {'all':7s} {total:7d} {100.0:6.1f}% {sum(power.values()) * 1e-9:11.4f}")


if __name__ == "__main__":
    main()
