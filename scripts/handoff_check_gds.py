#!/usr/bin/env python3
# ==============================================================================
# handoff_check_gds.py : read back the txseg GDS in KLayout
# ==============================================================================

import re
import sys

import klayout.db as db

gds_path, lef_path = sys.argv[1:3]

with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    sys.exit(f"{lef_path}: no SIZE in the abstract")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds_path)

# Top cell and outline
tops = layout.top_cells()
if [cell.name for cell in tops] != ["txseg"]:
    sys.exit(f"top cells {[cell.name for cell in tops]}, expected txseg alone")
box = tops[0].dbbox()
print(f"gds: top cell txseg, box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    sys.exit(f"box differs from the abstract's {width:.3f} x {height:.3f} um")

# The kit ships its SRAMs as abstracts only, so their cells stay empty
cells = [cell for cell in layout.each_cell() if cell.cell_index() != tops[0].cell_index()]
empty = sorted(cell.name for cell in cells if cell.is_empty())
missing = [name for name in empty if not name.startswith("fake")]
instances = tops[0].child_instances()
print(f"gds: {len(cells)} cells under txseg, {instances} placements, {len(layout.layer_infos())} layers")
print(f"gds: empty cells {', '.join(empty) if empty else 'none'}")
if missing:
    sys.exit(f"cells without layout: {', '.join(missing)}")
