import os
import sys

import klayout.db as db

from picture import UNIT_UM, Canvas, Placement, draw_macros, fail, read_library

if len(sys.argv) != 4:
    fail("usage: layout_picture.py DEF GDS PNG")
def_file, gds_file, png_file = sys.argv[1:]
if not os.path.isfile(gds_file):
    fail(f"missing GDS {gds_file}")

masters, sites = read_library()
placement = Placement(def_file)
macros, cells = placement.boxes(masters)
canvas = Canvas(placement.die, 800)

# ROWS AND CELLS
canvas.paint(placement.row_region(sites), 0xf1ede4)
canvas.paint(cells, 0x948d80, 1.0, 1.6, 1)

# ROUTING
# Wires of M4 to M7 in the top cell, without the via cells. M2 and M3 would cover the cells. Straps
# and rings are 0.12 um wide or more, so only narrower shapes are signal wires.
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != placement.design:
    fail(f"{gds_file} has {len(tops)} top cells, not {placement.design} alone")
to_grid = db.ICplxTrans(layout.dbu / UNIT_UM)
outline = tops[0].bbox().transformed(to_grid)
mismatch = max(abs(outline.width() - placement.die.width()), abs(outline.height() - placement.die.height()))
if mismatch > 1 / UNIT_UM:
    fail(f"the outline of {gds_file} differs from the die of {def_file} by {mismatch * UNIT_UM:.3f} um")
strap = round(0.1 / layout.dbu)
wires = db.Region()
for name, number in {"M4": 40, "M5": 50, "M6": 60, "M7": 70}.items():
    index = layout.find_layer(number, 0)
    if index is None:
        fail(f"no {name} ({number}/0) in {gds_file}")
    shapes = db.Region(tops[0].shapes(index))
    shapes.merged_semantics = False
    wires += shapes.with_bbox_min(strap, None, True)
wires.transform(to_grid)
canvas.paint(wires, 0x3f73c0, 0.35, 1.5)

# MACROS
fills = {"fakeram_256x128": 0xf3c77d, "fakeram7_256x34": 0x9fd49a, "fakeregfile_64x64": 0xa9c6f0}
draw_macros(canvas, macros, fills)

# DIE
die = db.Region(placement.die)
canvas.paint(die - die.sized(-round(0.5 / UNIT_UM)), 0x303030)

canvas.save(png_file, f"{os.path.basename(def_file)} and {os.path.basename(gds_file)}")
print(f"layout_picture: {png_file}, {canvas.width} x {canvas.height} px, {len(macros)} macros, "
      f"{cells.count()} cells, {canvas.pixel * UNIT_UM:.4f} um per pixel")
