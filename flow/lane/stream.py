# Decode lane GDS merge

import re
import sys

import pya

# Read the DEF with the platform's layer map and the flow's LEF files. The variables come from
# klayout's -rd options.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(design, options)
print(f"stream: read {design}")

# Empty every cell but the top and the vias, then load the cells' layouts in their place.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)
    print(f"stream: read {path}")

# Keep only the tree under the top cell.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Stop on a cell without a layout. The SRAM and register file views have none, so they stay empty cells
# and the sign-off takes them as black boxes.
black_boxes = re.compile(r"^(fakeram7_64x256|fakeregfile_64x64)$")
missing = [c.name for c in merged.each_cell() if c.is_empty() and not black_boxes.match(c.name)]
orphans = [c.name for c in merged.each_cell() if c.name != top and c.parent_cells() == 0]
if missing or orphans:
    print(f"stream: {len(missing)} cells without layout, such as {missing[:5]}; orphans {orphans[:5]}")
    sys.exit(1)

merged.write(gds)
print(f"stream: wrote {gds} with {merged.cells()} cells")
