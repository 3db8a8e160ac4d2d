# GDS of a routed level: the DEF is read with the platform's layer map, and every cell's own layout replaces its
# LEF abstract. Run by klayout -zz -r with in_def, out, top, lyt, lefs, gds and allow_empty given by -rd.

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The .lyt names its LEFs relative to the DEF's folder; absolute paths keep the vias whatever the folder
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Empty every cell but the top and the vias, then read the cells' layouts into them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

# A cell that is still empty has no layout of its own
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"gds: wrote {out}, {len(list(top_cell.called_cells()))} cells below {top}")
