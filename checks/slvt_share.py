#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist or DEF, against the cap."""

import argparse
import re
import sys

from netlist_cells import PHYSICAL, instances, tcl_setting

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="gate netlist (.v) or placed DEF")
parser.add_argument("--top")
parser.add_argument("--settings", default="build/tech/settings.tcl")
arguments = parser.parse_args()

cap = float(tcl_setting(arguments.settings, "SLVT_CAP_PCT")[0])
slvt = re.compile(r"_ASAP7_75t_SL$")
standard = [cell for _, cell in instances(arguments.design, arguments.top)
            if re.search(r"_ASAP7_75t_[A-Z]+$", cell) and not PHYSICAL.match(cell)]
if not standard:
    print(f"slvt share: FAIL, no standard cell in {arguments.design}")
    sys.exit(1)
count = sum(1 for cell in standard if slvt.search(cell))
share = 100.0 * count / len(standard)
verdict = "PASS" if share <= cap else "FAIL"
print(f"slvt share: {verdict}, {count} of {len(standard)} standard cells ({share:.2f}%) against a cap of {cap:g}% in {arguments.design}")
sys.exit(0 if verdict == "PASS" else 1)
