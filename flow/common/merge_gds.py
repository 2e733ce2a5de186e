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

# Move every macro placed in S (R180) to its place. The DEF reader puts such a macro's origin at the DEF location,
# which is its lower-left corner once turned, so the macro lands one outline down and to the left.
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
            sizes[macro] = (float(words[1]), float(words[3]))
turned = {}
with open(design) as stream:
    units = 1000
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        # a component line: - NAME MACRO + FIXED ( X Y ) S ;
        if len(words) == 11 and words[0] == "-" and words[3] == "+" and words[5] == "(" and words[9] == "S":
            turned[(words[2], int(words[6]), int(words[7]))] = words[1]
moved = 0
for inst in list(top.each_inst()):
    trans = inst.trans
    name = inst.cell.name
    if trans.rot != 2 or trans.is_mirror() or name not in sizes:
        continue
    x = round(trans.disp.x * layout.dbu * units)
    y = round(trans.disp.y * layout.dbu * units)
    if (name, x, y) not in turned:
        continue
    width, height = sizes[name]
    inst.trans = pya.Trans(2, False, trans.disp.x + round(width / layout.dbu), trans.disp.y + round(height / layout.dbu))
    moved += 1
print(f"merge: {moved} macros in S moved to their places")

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
