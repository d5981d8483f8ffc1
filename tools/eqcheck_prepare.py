#!/usr/bin/env python3
"""Inputs and job file for eqcheck: the netlist without its scan outputs, the libraries and the hints."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist_cells import tcl_setting  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--settings", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--template", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--remove", default="scan_out", help="output port that scan rewires, taken off both designs")
arguments = parser.parse_args()

out = Path(arguments.out)
(out / "in").mkdir(parents=True, exist_ok=True)

# Netlist copy, with the scan outputs as inner wires and without taps, fill and decap, which have no
# function. Both the synthesized and the layout netlists declare ports apart from the module's port list.
text = Path(arguments.netlist).read_text()
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
module = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, flags=re.S)
port = re.escape(arguments.remove)
declaration = re.compile(rf"\boutput\s+((?:\[[^\]]*\]\s*)?{port}\s*;)")
if not module or not declaration.search(text, module.end()):
    sys.exit(f"eqcheck_prepare: no module {arguments.top} with an output {arguments.remove} in {arguments.netlist}")
names = [name.strip() for name in module[1].split(",") if name.strip() != arguments.remove]
header = f"module {arguments.top}({', '.join(names)});"
body = declaration.sub(r"wire \1", text[module.end():], count=1)
(out / "in" / "netlist.v").write_text(text[:module.start()] + header + body)

# Libraries, by their real paths
libraries = [str(Path(lib).resolve()) for lib in tcl_setting(arguments.settings, "LIBS_SLOW")]
(out / "libraries.txt").write_text("\n".join(libraries) + "\n")

# Hints
hints = ""
if Path(arguments.stages).is_dir():
    shutil.copytree(arguments.stages, out / "in" / "stages")
    hints = "'in/stages'"

design = json.loads(Path(arguments.design).read_text())
clocks = [clock["port"] for clock in design["clocks"]]
resets = {entry["port"]: 0 if entry["active"] == "low" else 1 for entry in [design["reset"], *(design.get("more_resets") or [])]}
resets = ", ".join(f"{name}: {level}" for name, level in resets.items())
job = Path(arguments.template).read_text()
fields = {"TOP": arguments.top, "LIBRARIES": ", ".join(f"'{lib}'" for lib in libraries), "CLOCKS": ", ".join(clocks),
          "RESETS": resets, "HINTS": hints, "BUDGET": str(arguments.budget)}
for key, value in fields.items():
    job = job.replace(f"@{key}@", value)
(out / "job.yaml").write_text(job)
