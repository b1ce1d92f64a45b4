import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# Every shape is drawn on a 0.25 nm grid, the database unit of the ASAP7 GDS.
UNIT_UM = 0.00025


def fail(message):
    print(f"{os.path.basename(sys.argv[0])}: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY
# Cell classes and sizes from every LEF of the platform. PLATFORM_DIR is set by make, and the
# installed flow's copy is taken otherwise.
def read_library():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        fail("neither PLATFORM_DIR nor FLOW_HOME is set, so the LEF files cannot be found")
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        fail(f"no LEF files in {platform}/lef")

    masters = {}
    sites = {}
    size = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.MULTILINE)
    kind = re.compile(r"^\s*CLASS\s+([^;]*);", re.MULTILINE)
    block = re.compile(r"^(MACRO|SITE)\s+(\S+)\s*$(.*?)^END\s+\2\s*$", re.MULTILINE | re.DOTALL)
    for file in files:
        with open(file) as stream:
            text = stream.read()
        for match in block.finditer(text):
            body = match.group(3)
            found = size.search(body)
            if not found:
                continue
            width, height = float(found.group(1)), float(found.group(2))
            if match.group(1) == "SITE":
                sites[match.group(2)] = (width, height)
                continue
            found = kind.search(body)
            cell_class = " ".join(found.group(1).split()) if found else ""
            masters[match.group(2)] = (cell_class, width, height)
    return masters, sites


# PLACEMENT
# Die, rows and placed components of a DEF, read up to the end of its COMPONENTS section.
# Coordinates are returned in grid units.
class Placement:
    def __init__(self, def_file):
        if not os.path.isfile(def_file):
            fail(f"missing DEF {def_file}")
        self.design = None
        self.die = None
        self.rows = []
        self.components = []
        declared = None
        statements = 0
        scale = None
        in_components = False
        finished = False
        statement = []
        number = 0
        try:
            with open(def_file) as stream:
                for number, line in enumerate(stream, 1):
                    words = line.split()
                    if not words:
                        continue
                    if in_components:
                        if words[:2] == ["END", "COMPONENTS"]:
                            finished = True
                            break
                        statement += words
                        if statement[-1] == ";":
                            self._component(statement, scale)
                            statements += 1
                            statement = []
                        continue
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        scale = 1.0 / (float(words[3]) * UNIT_UM)
                    elif words[0] == "DIEAREA":
                        corners = [round(float(word) * scale) for word in words[1:] if word not in "();"]
                        x, y = corners[0::2], corners[1::2]
                        self.die = db.Box(min(x), min(y), max(x), max(y))
                    elif words[0] == "ROW":
                        self.rows.append((words[2], float(words[3]) * scale, float(words[4]) * scale,
                                          int(words[7]), int(words[9]), float(words[11]) * scale,
                                          float(words[12]) * scale))
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                        in_components = True
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {def_file}: {error}")
        except (ValueError, IndexError, TypeError) as error:
            fail(f"cannot parse line {number} of {def_file}: {error}")
        if self.design is None or scale is None or self.die is None:
            fail(f"no DESIGN, UNITS or DIEAREA in {def_file}")
        if not finished or statements != declared:
            fail(f"{def_file} declares {declared} components and lists {statements} before its END COMPONENTS")
        if not self.rows or not self.components:
            fail(f"no rows or no placed components in {def_file}")

    def _component(self, words, scale):
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) * scale, float(words[at + 3]) * scale
                self.components.append((words[1], words[2], x, y, words[at + 5]))
                return

    # Boxes of the placed components, split into macros and counted cells. Fillers, decaps and
    # antenna cells are left out, as in the flow's density report, and taps are counted. A macro
    # is named by its wrapper, whose macro instance is always u_macro.
    def boxes(self, masters):
        macros = []
        cells = db.Region()
        for name, master, x, y, orientation in self.components:
            if master not in masters:
                fail(f"master {master} of {name} is in no LEF of the platform")
            cell_class, width, height = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(round(x), round(y), round(x + width / UNIT_UM), round(y + height / UNIT_UM))
            if cell_class.startswith("BLOCK"):
                macros.append((name.removesuffix(".u_macro"), master, box))
            elif cell_class not in ("CORE SPACER", "CORE ANTENNACELL"):
                cells.insert(box)
        if not macros:
            fail("no macros among the placed components")
        return macros, cells

    def row_region(self, sites):
        region = db.Region()
        for site, x, y, columns, lines, step_x, step_y in self.rows:
            if site not in sites:
                fail(f"row site {site} is in no LEF of the platform")
            width, height = (round(size / UNIT_UM) for size in sites[site])
            right = x + (columns - 1) * step_x + width
            top = y + (lines - 1) * step_y + height
            region.insert(db.Box(round(x), round(y), round(right), round(top)))
        return region


# CANVAS
# An RGB image of a rectangle of the layout, with room for a legend below it. Each region is drawn
# by the share of every pixel that it covers, so thin wires come out as light tints instead of
# one-pixel lines.
class Canvas:
    def __init__(self, area, width_pixels, legend_pixels=0):
        self.pixel = int(-(-area.width() // width_pixels))
        self.width = width_pixels
        self.map_height = int(-(-area.height() // self.pixel))
        self.height = self.map_height + legend_pixels
        self.origin = db.Point(area.left, area.top - self.height * self.pixel)
        self.image = numpy.ones((self.height, self.width, 3))

    # Layout point at the top left corner of a pixel
    def point(self, column, row):
        return db.Point(self.origin.x + column * self.pixel, self.origin.y + (self.height - row) * self.pixel)

    # Pixel centres in grid units, top row first
    def centres(self):
        columns = self.origin.x + (numpy.arange(self.width) + 0.5) * self.pixel
        rows = self.origin.y + (self.height - numpy.arange(self.height) - 0.5) * self.pixel
        return columns, rows

    def coverage(self, region):
        area = region.rasterize(self.origin, db.Vector(self.pixel, self.pixel), self.width, self.height)
        return numpy.flipud(numpy.array(area, dtype=float)) / (float(self.pixel) * self.pixel)

    def paint(self, region, colour, alpha=1.0, gain=1.0, smooth=0):
        weight = self.coverage(region)
        if smooth:
            weight = self.smoothed(weight, smooth)
        self.blend(numpy.clip(weight * gain, 0.0, 1.0) * alpha, colour)

    # Mean over a square of 2 * reach + 1 pixels
    @staticmethod
    def smoothed(weight, reach):
        padded = numpy.pad(weight, reach, mode="edge")
        total = numpy.zeros_like(weight)
        rows, columns = weight.shape
        for down in range(2 * reach + 1):
            for across in range(2 * reach + 1):
                total += padded[down:down + rows, across:across + columns]
        return total / (2 * reach + 1) ** 2

    def blend(self, weight, colour):
        self.image = self.image * (1.0 - weight[..., None]) + rgb(colour) * weight[..., None]

    # Text in KLayout's default font, which has capitals only. The text is centred on the point,
    # or starts at it, and reads from the bottom when it is not upright.
    def text(self, string, point, height_um, upright=True, centred=True):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, UNIT_UM, height_um / generator.dheight())
        box = glyphs.bbox()
        start = box.center().x if centred else box.left
        shift = db.Trans(-start, -box.center().y)
        turn = db.Trans.R0 if upright else db.Trans.R90
        return glyphs.transformed(shift).transformed(turn).moved(point.x, point.y)

    @staticmethod
    def text_length_um(string, height_um):
        generator = db.TextGenerator.default_generator()
        return len(string) * generator.dwidth() * height_um / generator.dheight()

    # The PNG's Software text names the script and its inputs, since the picture is generated.
    def save(self, png_file, inputs):
        pixels = numpy.round(numpy.clip(self.image, 0.0, 1.0) * 255).astype(numpy.uint8)
        scanlines = b"".join(b"\x00" + pixels[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        software = f"generated by scripts/{os.path.basename(sys.argv[0])} from {inputs}"
        try:
            with open(png_file, "wb") as stream:
                stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                             + chunk(b"tEXt", b"Software\x00" + software.encode("latin-1"))
                             + chunk(b"IDAT", zlib.compress(scanlines, 9)) + chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {png_file}: {error}")


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0


# MACROS
# Outline, fill and instance name of every macro, the name upright on a wide macro and rotated on
# a tall one. Every macro of one master gets the same text height.
def draw_macros(canvas, macros, fills, alpha=0.85, line_um=0.35):
    outlines = db.Region()
    bodies = {}
    for name, master, box in macros:
        bodies.setdefault(master, db.Region()).insert(box)
        outlines.insert(box)
    for master, region in bodies.items():
        canvas.paint(region, fills.get(master, 0xdddddd), alpha)
    line = round(line_um / UNIT_UM)
    canvas.paint(outlines - outlines.sized(-line), 0x303030)

    heights = {}
    for name, master, box in macros:
        width_um, height_um = box.width() * UNIT_UM, box.height() * UNIT_UM
        across = min(width_um, height_um)
        along = max(width_um, height_um)
        size = min(0.55 * across, 0.9 * along / Canvas.text_length_um(name, 1.0), 3.6)
        heights[master] = min(heights.get(master, size), size)
    labels = db.Region()
    for name, master, box in macros:
        upright = box.width() >= box.height()
        labels += canvas.text(name, box.center(), heights[master], upright)
    canvas.paint(labels, 0x101010)
