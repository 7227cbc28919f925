import os
import re
import sys

import pya

path = os.environ["GDS_FILE"]
design = os.environ["GDS_DESIGN"]
tolerance = 0.5


def fail(text):
    print(f"gds: {design}: FAIL {text}")
    sys.exit(1)


# OUTLINE
# The LEF's SIZE is the outline that the layout must fill
with open(os.environ["GDS_LEF"]) as lef:
    match = re.search(r"MACRO\s+" + re.escape(design) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
if not match:
    fail(f"{os.path.basename(os.environ['GDS_LEF'])} gives no SIZE for {design}")
width, height = float(match.group(1)), float(match.group(2))

# LAYOUT
layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as problem:
    fail(f"{os.path.basename(path)} does not read: {problem}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design} alone")
top = layout.cell(design)
box = top.dbbox()
if abs(box.width() - width) > tolerance or abs(box.height() - height) > tolerance:
    fail(f"extent {box.width():.3f} x {box.height():.3f} um against the LEF's {width} x {height} um")

# EMPTY CELLS
# Only the SRAMs may be empty, since the kit has no layout of them
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    fail(f"empty cells other than the SRAMs: {unexpected[:5]}")
print(f"gds: {design}: pass, one top cell of {box.width():.3f} x {box.height():.3f} um, "
      f"{len(list(top.called_cells()))} cells below it, empty: {' '.join(empty) or 'none'}")
