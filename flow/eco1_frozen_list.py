#!/usr/bin/env python3
"""Cells of the release's layout that the ECO removed or moved, for the [frozen] table of the ECO's
sign-off configuration, which lists them as exceptions with the reason for each kind.

Fill and tap cells are left out: the ECO removes the fill and places it again, and the taps stay.
The list is written between its two marker lines in the configuration, so the rest of the file
stays as written.
"""

import argparse
import re
import sys

BEGIN = "# begin of the cells that the ECO removed or moved, written by flow/eco1_frozen_list.py"
END = "# end of the cells that the ECO removed or moved"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if master.startswith(("FILLER", "TAPCELL")) or "FILLER" in master or "TAP" in master:
            continue
        placement = PLACEMENT.search(rest)
        cells[name.replace("\\", "")] = (master, placement.groups()[1:] if placement else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the release")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    arguments = parser.parse_args()

    before = components(arguments.start)
    after = components(arguments.final)
    removed = sorted(name for name in before if name not in after)
    moved = sorted(name for name in before if name in after and before[name][1] != after[name][1])

    lines = [BEGIN, f"# {len(removed)} removed, {len(moved)} moved", "except = ["]
    lines += [f'  "{name}",  # removed' for name in removed]
    lines += [f'  "{name}",  # moved' for name in moved]
    lines.append("]")
    lines.append(END)

    text = open(arguments.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{arguments.config} has no marker lines for the list")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    open(arguments.config, "w").write(head + "\n".join(lines) + tail)
    print(f"{len(removed)} removed, {len(moved)} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
