# GDS of the routed block: the DEF's wiring with the kit's cell layouts, read by KLayout
# Usage: klayout -b -r flow/gds_merge.py -rd def_file=final.def -rd settings=build/tech/settings.tcl -rd gds=final.gds

import os
import re
import sys

import klayout.db as db

settings_text = open(settings).read()


def setting(name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, settings_text, re.M)
    if not match:
        sys.exit(f"gds merge: no {name} in {settings}")
    return match.group(1).strip("{}").split()


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# Cells come in as empty names; their layouts are read from the kit's GDS below. The LEF paths are
# given in full, because the technology's own count from the DEF's folder.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in setting("TECH_LEF") + setting("SC_LEFS") + setting("MACRO_LEFS")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Standard cells from the kit
for path in setting("SC_GDS"):
    layout.read(path)

# Macros without a layout in the kit stay empty black boxes, as the kit's flow streams them. Their
# LEF abstract drawn as metal would put 34 signal pins of each SRAM 24 nm from the ends of its own
# M4 supply pins, which the deck reads as spacing faults of the macro and of every wire to those pins.
black_boxes = set(setting("MACRO_CELLS"))
for name in black_boxes:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# Only the block and the cells that it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).name not in black_boxes)
if empty:
    sys.exit(f"gds merge: {len(empty)} cells without a layout, first {empty[0]}")

layout.write(gds)
print(f"gds merge: {gds}, top {top.name}, {len(used)} cell kinds")
