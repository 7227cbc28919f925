import os
import re
import sys

import pya

design_def = os.environ["STREAM_DEF"]
top_name = os.environ["STREAM_TOP"]
output = os.environ["STREAM_GDS"]
cell_layouts = os.environ["STREAM_CELLS"].split()
may_be_empty = re.compile(os.environ.get("STREAM_EMPTY", "^$"))

# READ THE ROUTED DEF
# The technology file names its LEF relative to the DEF's folder, which would
# lose every via of a DEF written elsewhere, so the LEF list is given in full.
technology = pya.Technology()
technology.load(os.environ["STREAM_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["STREAM_LEF"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: {design_def} has no cell {top_name}")

# CELL LAYOUTS
# The cells come in with their LEF view, which the kit's layout replaces.
# Via cells stay as the DEF made them.
library_cells = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if cell.name in library_cells or may_be_empty.match(cell.name):
        cell.clear()

for path in cell_layouts:
    layout.read(path)

missing = [cell.name for cell in used if cell.is_empty() and not may_be_empty.match(cell.name)]
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
black_boxes = sorted({cell.name for cell in used if may_be_empty.match(cell.name)})
print(f"stream: {len(used)} cells under {top_name}, black boxes: {', '.join(black_boxes) or 'none'}")

# WRITE THE TOP ALONE
# The kit's files hold every cell of the library, and only those placed are kept
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"stream: cells outside the top: {', '.join(orphans[:5])}")
result.write(output)
print(f"stream: wrote {output}")
