# GDS of the routed block: the DEF's wiring with the cells' layouts as instances.
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
top = "vlsu"

# The banks ship no layout. They stay empty cells in the GDS and are checked as black boxes.
allowed_empty = re.compile(r"fakeregfile_.*")

# Layer map and reader settings from the platform's technology file. Its LEF paths count from
# the DEF's folder, so the LEFs are named here with full paths, or the signal vias go missing.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]

# Cells of the LEF's macros are left empty, to be filled from the cell libraries' GDS.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

for flavour in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Every cell placed in the block must now have a layout, the banks aside.
used = set()
top_cell_index = top_cell.cell_index()
for index in top_cell.each_child_cell():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and not name.startswith("VIA") and not allowed_empty.match(name))
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {empty[0]}")

# Only the block and what it places are written.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds_file)
banks = sum(1 for name in used if allowed_empty.match(name))
print(f"gds: {gds_file} with {len(used)} cell masters, {banks} of them empty banks")
