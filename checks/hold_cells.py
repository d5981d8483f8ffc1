#!/usr/bin/env python3
"""Cells that hold repair inserted in a placed DEF, by master, against the technology set-up's hold list."""
import argparse
import collections
import re
import sys

from vt_leakage import PHYSICAL_ONLY, cell_leakage, liberty_files

# The repair names each cell it inserts holdN
HOLD_NAME = re.compile(r"hold\d+$")


def components(path):
    found = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                found.append((match.group(1), match.group(2)))
    if not found:
        sys.exit(f"hold_cells: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="build/tech/settings.tcl")
    parser.add_argument("--hold-list", default="build/tech/hold_cells.txt")
    parser.add_argument("--corner", default="typical")
    args = parser.parse_args()

    hold_list = [line.split()[0] for line in open(args.hold_list) if line.strip()]
    if not hold_list:
        sys.exit(f"hold_cells: {args.hold_list} names no cell")
    leakage = cell_leakage(liberty_files(args.settings, args.corner))

    standard = 0
    inserted = collections.Counter()
    for name, master in components(args.def_file):
        if master.startswith(PHYSICAL_ONLY) or not re.search(r"_ASAP7_75t_(SL|L|R)$", master):
            continue
        standard += 1
        if HOLD_NAME.match(name):
            inserted[master] += 1
    missing = [master for master in inserted if master not in leakage]
    if missing:
        sys.exit(f"hold_cells: no {args.corner} leakage for {', '.join(missing)}")

    total = sum(inserted.values())
    print(f"{args.def_file}: {total} hold cells of {standard} standard cells ({100.0 * total / standard:.2f}%)")
    print(f"{'master':24s} {'list':4s} {'cells':>6s} {'share':>7s} {'leakage nW':>11s}")
    for master, count in sorted(inserted.items(), key=lambda item: (-item[1], item[0])):
        listed = "yes" if master in hold_list else "no"
        print(f"{master:24s} {listed:4s} {count:6d} {100.0 * count / total:6.2f}% {count * leakage[master] * 1e-3:11.2f}")
    off_list = sum(count for master, count in inserted.items() if master not in hold_list)
    power = sum(count * leakage[master] for master, count in inserted.items())
    print(f"off the hold list: {off_list} cells; leakage of all hold cells at {args.corner}: {power * 1e-3:.2f} nW")


if __name__ == "__main__":
    main()
