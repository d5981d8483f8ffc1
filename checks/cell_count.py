#!/usr/bin/env python3
"""Cell report of a synthesized netlist: counts by class, flops, clock gates and area."""

import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

from netlist_cells import PHYSICAL, instances, liberty_cells, tcl_setting

PLANNED_CELLS = 50000

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--top")
parser.add_argument("--settings", default="build/tech/settings.tcl")
parser.add_argument("--limits", default="signoff/breithorn_rfc.limits.toml")
parser.add_argument("--report", help="also write the report here")
arguments = parser.parse_args()

settings = arguments.settings
libraries = tcl_setting(settings, "LIBS_SLOW")
cells = liberty_cells(libraries)
macros = set(tcl_setting(settings, "MACRO_CELLS"))
scan_twins = tcl_setting(settings, "SCAN_TWINS")
allowed_flops = set(scan_twins[0::2])
reset_flop = re.sub(r"_ASAP7_75t_\w+$", "", tcl_setting(settings, "RESET_SYNC_FLOP")[0])
ceiling = tomllib.loads(Path(arguments.limits).read_text())["cells"]

found = instances(arguments.netlist, arguments.top)
counts = collections.Counter()
by_cell = collections.Counter()
flavours = collections.Counter()
area = collections.Counter()
faults = []
for instance, cell in found:
    if PHYSICAL.match(cell):
        counts["physical"] += 1
        continue
    if cell in macros:
        counts["macro"] += 1
        area["macro"] += cells.get(cell, {"area": 0.0})["area"]
        continue
    if cell not in cells:
        faults.append(f"{instance}: cell {cell} is in no library")
        continue
    kind = cells[cell]["kind"]
    counts[kind] += 1
    by_cell[cell] += 1
    area["standard"] += cells[cell]["area"]
    flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
    flavours[flavour[1] if flavour else "other"] += 1
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if kind in ("flop", "latch") and base not in allowed_flops:
        if base != reset_flop:
            faults.append(f"{instance}: {cell} has no scan twin")
        elif not re.search(r"u_(core|cfg)_rst_sync", instance):
            faults.append(f"{instance}: {cell} belongs only in the reset synchronizers")

standard = sum(counts[kind] for kind in ("flop", "latch", "clock_gate", "tie", "buffer", "inverter", "logic"))
logic_cells = standard - counts["buffer"] - counts["tie"]
if logic_cells > ceiling:
    faults.append(f"{logic_cells} cells without buffers and ties, over the ceiling of {ceiling}")
if standard == 0:
    faults.append("no standard cell found")

rows = [
    ("netlist", arguments.netlist),
    ("cells, buffers and ties aside", logic_cells),
    ("buffers", counts["buffer"]),
    ("ties", counts["tie"]),
    ("all standard cells", standard),
    ("inverters", counts["inverter"]),
    ("flops", counts["flop"]),
    ("latches", counts["latch"]),
    ("clock gates", counts["clock_gate"]),
    ("macros", counts["macro"]),
    ("standard cell area (um2)", f"{area['standard']:.1f}"),
    ("macro area (um2)", f"{area['macro']:.1f}"),
    ("planned cells", f"{PLANNED_CELLS} ({100.0 * logic_cells / PLANNED_CELLS:.0f}% of plan)"),
    ("ceiling", ceiling),
]
rows += [(f"flavour {name}", f"{number} ({100.0 * number / max(standard, 1):.1f}%)") for name, number in sorted(flavours.items())]
width = max(len(name) for name, _ in rows)
lines = [f"{name:<{width}}  {value}" for name, value in rows]
lines += ["", "cells by use"] + [f"{count:8d}  {cell}" for cell, count in by_cell.most_common()]
lines += [""] + [f"FAIL {fault}" for fault in faults[:50]]
lines.append(f"cell count: {'FAIL' if faults else 'PASS'}")
text = "\n".join(lines) + "\n"
if arguments.report:
    Path(arguments.report).write_text(text)
print(text, end="")
sys.exit(1 if faults else 0)
