import os
import sys

import klayout.db as db
import numpy

from picture import UNIT_UM, Canvas, Placement, draw_macros, fail, read_library, rgb

if len(sys.argv) not in (3, 4):
    fail("usage: density_picture.py DEF PNG [BIN_UM]")
def_file, png_file = sys.argv[1:3]
try:
    bin_um = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
except ValueError:
    fail(f"bin size {sys.argv[3]} is not a number")
if not 1.0 <= bin_um <= 50.0:
    fail(f"bin size {bin_um} um is outside 1 to 50 um")

masters, sites = read_library()
placement = Placement(def_file)
macros, cells = placement.boxes(masters)
rows = placement.row_region(sites)

# BINS
# The share of row area that counted cells take in square bins from the core origin, as the flow's
# density report measures it. Bins that are less than half rows are not counted.
core = rows.bbox()
size = round(bin_um / UNIT_UM)
columns = -(-core.width() // size)
lines = -(-core.height() // size)


def bin_area(region):
    area = region.rasterize(core.p1, db.Vector(size, size), columns, lines)
    return numpy.array(area, dtype=float)


row_area = bin_area(rows)
cell_area = bin_area(cells)
counted = row_area >= 0.5 * size * size
density = numpy.where(counted, cell_area / numpy.maximum(row_area, 1.0), 0.0)
worst_line, worst_column = (int(index) for index in numpy.unravel_index(numpy.argmax(density), density.shape))
worst = density[worst_line, worst_column]
over50 = int(numpy.count_nonzero(density > 0.5))
over60 = int(numpy.count_nonzero(density > 0.6))
worst_at = f"({worst_column * bin_um:.0f}, {worst_line * bin_um:.0f}) um"
summary = (f"cell density in {bin_um:g} um bins: worst {100 * worst:.0f}% at {worst_at}, {over50} of "
           f"{int(counted.sum())} bins over 50%, {over60} over 60%")

# HEAT MAP
# Ten steps of 10% each, pale yellow to dark red
steps = [0xfff7c4, 0xfee58a, 0xfdc95b, 0xfda547, 0xf8803a, 0xec5a2f, 0xd43627, 0xb01a24, 0x86091f, 0x5a0018]
no_rows = 0xd9d9d9
legend_pixels = 150
canvas = Canvas(placement.die, 800, legend_pixels)
x, y = canvas.centres()
column = numpy.floor((x - core.left) / size).astype(int)
line = numpy.floor((y - core.bottom) / size).astype(int)
inside_x = (x >= core.left) & (x < core.right)
inside_y = (y >= core.bottom) & (y < core.top)
inside = inside_y[:, None] & inside_x[None, :]
column = numpy.clip(column, 0, columns - 1)
line = numpy.clip(line, 0, lines - 1)
pixel_density = density[line[:, None], column[None, :]]
pixel_counted = counted[line[:, None], column[None, :]]
palette = numpy.array([rgb(colour) for colour in steps])
step = numpy.clip((pixel_density * 10).astype(int), 0, 9)
colours = numpy.where(pixel_counted[..., None], palette[step], rgb(no_rows))
canvas.image = numpy.where(inside[..., None], colours, canvas.image)

# Thin white lines between bins, and a blue frame round the worst bin
grid = db.Region()
half = round(0.15 / UNIT_UM)
for index in range(columns + 1):
    edge = core.left + index * size
    grid.insert(db.Box(edge - half, core.bottom, edge + half, core.top))
for index in range(lines + 1):
    edge = core.bottom + index * size
    grid.insert(db.Box(core.left, edge - half, core.right, edge + half))
canvas.paint(grid & db.Region(core), 0xffffff, 0.7)
worst_box = db.Box(core.left + worst_column * size, core.bottom + worst_line * size,
                   core.left + (worst_column + 1) * size, core.bottom + (worst_line + 1) * size)
frame = db.Region(worst_box.enlarged(round(0.8 / UNIT_UM)))
canvas.paint(frame - db.Region(worst_box), 0x1f5fd0)

# MACROS
draw_macros(canvas, macros, {}, 0.55)
die = db.Region(placement.die)
canvas.paint(die - die.sized(-round(0.5 / UNIT_UM)), 0x303030)

# LEGEND
text = db.Region()
text_um = 3.2
swatch = 56
left = 20
top = canvas.map_height + 16
for index, colour in enumerate(steps + [no_rows]):
    start = left + index * swatch + (40 if index == len(steps) else 0)
    corner = canvas.point(start, top + 22)
    canvas.paint(db.Region(db.Box(corner, canvas.point(start + swatch - 2, top))), colour)
    label = f"{10 * index}" if index < len(steps) else "NO ROWS"
    position = start if index < len(steps) else start + swatch // 2
    text += canvas.text(label, canvas.point(position, top + 36), text_um)
text += canvas.text("100", canvas.point(left + len(steps) * swatch, top + 36), text_um)
notes = [f"STANDARD-CELL AREA / ROW AREA (%) IN {bin_um:g} UM BINS, WITHOUT FILLERS AND DECAPS",
         f"WORST {100 * worst:.0f}% AT {worst_at.upper()} FROM THE CORE ORIGIN, FRAMED IN BLUE",
         f"{over50} OF {int(counted.sum())} BINS OVER 50%, {over60} OVER 60%; "
         f"{placement.design.upper()}, {os.path.basename(def_file).upper()}"]
for index, note in enumerate(notes):
    text += canvas.text(note, canvas.point(left, top + 68 + 24 * index), text_um, centred=False)
canvas.paint(text, 0x101010)

canvas.save(png_file, os.path.basename(def_file))
print(f"density_picture: {summary}")
print(f"density_picture: {png_file}, {canvas.width} x {canvas.height} px")
