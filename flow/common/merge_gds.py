# GDS merge of a routed level

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(allow_empty)

# Read the DEF with every cell as an empty placeholder, to be filled from the cell layouts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"merge: read {design}, top cell {top.name}")

# Fill the placeholders, later files replacing cells of the same name from earlier ones
for path in gds_files:
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, cell_options)
    print(f"merge: read {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every cell under the top has a layout, except the allowed ones
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out)
print(f"merge: wrote {out}")
