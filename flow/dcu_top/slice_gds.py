import os
import sys

import pya

block_gds = os.environ["BLOCK_GDS"]
block_name = os.environ["BLOCK_TOP"]
output = os.environ["BLOCK_OUT"]
cell_layouts = os.environ["BLOCK_CELLS"].split()

# EMPTY THE KIT'S CELLS
# The merge reads the kit's layouts into every cell of the same name, so a
# block that brings its own copies would get each cell's shapes twice. They
# stay as empty cells, which the kit's layouts fill later.
library_cells = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

layout = pya.Layout()
layout.read(block_gds)
top = layout.cell(block_name)
if top is None:
    sys.exit(f"block gds: {block_gds} has no cell {block_name}")

emptied = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in library_cells:
        cell.clear()
        emptied += 1
if not emptied:
    sys.exit(f"block gds: no kit cell found under {block_name}")

layout.write(output)
print(f"block gds: {emptied} kit cells emptied under {block_name}, wrote {output}")
