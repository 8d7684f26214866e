#!/usr/bin/env python3
import argparse
import json
import math
import struct
import sys
import zlib

# units in drawing order, each with its name prefix, legend label and colour
UNITS = [
    ("lane_0", "u_fma_array.g_lane[0].", "lane 0", (31, 119, 180)),
    ("lane_1", "u_fma_array.g_lane[1].", "lane 1", (255, 127, 14)),
    ("lane_2", "u_fma_array.g_lane[2].", "lane 2", (44, 160, 44)),
    ("lane_3", "u_fma_array.g_lane[3].", "lane 3", (214, 39, 40)),
    ("fma_shared", "u_fma_array.", "fma shared", (148, 103, 189)),
    ("u_mfifo", "u_mfifo.", "mfifo", (140, 86, 75)),
    ("u_nzdec", "u_nzdec.", "nzdec", (227, 119, 194)),
    ("u_issue", "u_issue.", "issue", (188, 189, 34)),
    ("u_xbank_select", "u_xbank_select.", "xbank sel", (255, 0, 255)),
    ("u_xstore", "u_xstore.", "xstore", (23, 190, 207)),
    ("u_ystore", "u_ystore.", "ystore", (0, 0, 139)),
    ("u_csr", "u_csr.", "csr", (230, 171, 2)),
    ("u_regport", "u_regport.", "regport", (166, 118, 29)),
    ("spare", "spare_", "spare", (0, 0, 0)),
    ("clock", None, "clock tree", (90, 90, 90)),
    ("other", None, "other", (175, 175, 175)),
]
COLOURS = {key: colour for key, _, _, colour in UNITS}
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "clk_")

DIE_RING = (215, 215, 215)
CORE_BACKGROUND = (255, 255, 255)
MACRO_OUTLINE = (40, 40, 40)
BAND_EDGE = (0, 0, 0)
LANE_EDGE = (70, 70, 70)
TEXT = (0, 0, 0)

# cells at this share of a pixel or more are drawn at full colour, so that
# bands near their placement density read as solid
FULL_COVERAGE = 0.6

# 5x7 capitals, one string a row
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 7
TEXT_PITCH = GLYPH_WIDTH + 1


def read_dump(path):
    die = core = None
    instances = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in ("die", "core") and len(fields) == 5:
                    box = tuple(float(value) for value in fields[1:])
                    if fields[0] == "die":
                        die = box
                    else:
                        core = box
                    continue
                if fields[0] in ("macro", "cell", "filler", "tap") and len(fields) == 7:
                    box = tuple(float(value) for value in fields[2:6])
                    instances.append((fields[0], fields[1], box, fields[6]))
                    continue
            except ValueError:
                pass
            sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    if die is None or core is None:
        sys.exit(f"{path}: no die or core line")
    return die, core, instances


def unit_of(name):
    name = name.replace("/", ".")
    for key, prefix, _, _ in UNITS:
        if prefix and name.startswith(prefix):
            return key
    if name.startswith(CLOCK_PREFIXES):
        return "clock"
    return "other"


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = [list(colour) * width for _ in range(height)]

    def set(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            self.pixels[row][3 * column:3 * column + 3] = colour

    def fill(self, left, top, right, bottom, colour):
        for row in range(max(top, 0), min(bottom, self.height)):
            for column in range(max(left, 0), min(right, self.width)):
                self.pixels[row][3 * column:3 * column + 3] = colour

    def hline(self, left, right, row, colour, dash=None):
        for column in range(left, right + 1):
            if dash is None or (column - left) % sum(dash) < dash[0]:
                self.set(column, row, colour)

    def vline(self, column, top, bottom, colour, dash=None):
        for row in range(top, bottom + 1):
            if dash is None or (row - top) % sum(dash) < dash[0]:
                self.set(column, row, colour)

    def outline(self, left, top, right, bottom, colour, dash=None):
        self.hline(left, right, top, colour, dash)
        self.hline(left, right, bottom, colour, dash)
        self.vline(left, top, bottom, colour, dash)
        self.vline(right, top, bottom, colour, dash)

    def text(self, column, row, string, colour):
        for index, char in enumerate(string.upper()):
            glyph = GLYPHS.get(char, GLYPHS[" "]).split()
            for glyph_row, bits in enumerate(glyph):
                for glyph_column, bit in enumerate(bits):
                    if bit == "#":
                        self.set(column + index * TEXT_PITCH + glyph_column, row + glyph_row, colour)

    def label(self, column, row, string, colour, background):
        self.fill(column - 1, row - 1, column + len(string) * TEXT_PITCH, row + GLYPH_HEIGHT + 1, background)
        self.text(column, row, string, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def blend(colour, base, weight):
    return [round(base[channel] + (colour[channel] - base[channel]) * weight) for channel in range(3)]


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed database with its cells coloured by unit.")
    parser.add_argument("dump", help="instance list written by layout_dump.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the run")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--resolution", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--title", default="", help="text above the legend")
    args = parser.parse_args()

    die, core, instances = read_dump(args.dump)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    # a floorplan from another run would put the bands in the wrong place
    planned = floorplan.get("die")
    if planned is None or any(abs(a - b) > 0.01 for a, b in zip(planned, die)):
        sys.exit(f"{args.floorplan}: die {planned} does not match the database die {list(die)}")
    bands = floorplan.get("bands", [])
    lanes = floorplan.get("lanes", [])

    # die to pixel mapping, row 0 at the north edge
    resolution = args.resolution
    width = math.ceil((die[2] - die[0]) / resolution)
    height = math.ceil((die[3] - die[1]) / resolution)

    def to_column(x):
        return (x - die[0]) / resolution

    def to_row(y):
        return (die[3] - y) / resolution

    def pixel_box(box):
        return (int(round(to_column(box[0]))), int(round(to_row(box[3]))),
                int(round(to_column(box[2]))) - 1, int(round(to_row(box[1]))) - 1)

    # cell coverage of every pixel, summed by colour
    coverage = [[0.0] * width for _ in range(height)]
    colour_sum = [[0.0] * (3 * width) for _ in range(height)]
    counts = {key: 0 for key, _, _, _ in UNITS}
    skipped = {"filler": 0, "tap": 0}
    macros = []
    fma_cells = []
    islands = {}
    for kind, master, box, name in instances:
        if kind in skipped:
            skipped[kind] += 1
            continue
        if kind == "macro":
            macros.append((box, name))
            continue
        unit = unit_of(name)
        counts[unit] += 1
        if unit == "spare":
            island = name.split("_")[1]
            old = islands.get(island, box)
            islands[island] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        if unit.startswith("lane_"):
            fma_cells.append((name.replace("/", "."), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        colour = COLOURS[unit]
        left, right = to_column(box[0]), to_column(box[2])
        top, bottom = to_row(box[3]), to_row(box[1])
        for row in range(max(int(top), 0), min(math.ceil(bottom), height)):
            overlap_y = min(bottom, row + 1) - max(top, row)
            if overlap_y <= 0:
                continue
            area_row = coverage[row]
            sum_row = colour_sum[row]
            for column in range(max(int(left), 0), min(math.ceil(right), width)):
                overlap = (min(right, column + 1) - max(left, column)) * overlap_y
                if overlap <= 0:
                    continue
                area_row[column] += overlap
                sum_row[3 * column] += colour[0] * overlap
                sum_row[3 * column + 1] += colour[1] * overlap
                sum_row[3 * column + 2] += colour[2] * overlap

    # legend strip below the die
    legend_columns = max(1, (width - 8) // (12 + 11 * TEXT_PITCH))
    legend_rows = math.ceil(len(UNITS) / legend_columns) + (1 if args.title else 0)
    legend_height = 6 + legend_rows * 11
    canvas = Canvas(width, height + legend_height, CORE_BACKGROUND)
    canvas.fill(0, 0, width, height, DIE_RING)
    core_box = pixel_box(core)
    canvas.fill(core_box[0], core_box[1], core_box[2] + 1, core_box[3] + 1, CORE_BACKGROUND)

    # cells
    for row in range(height):
        for column in range(width):
            area = coverage[row][column]
            if area <= 0:
                continue
            mean = [colour_sum[row][3 * column + channel] / area for channel in range(3)]
            base = canvas.pixels[row][3 * column:3 * column + 3]
            canvas.set(column, row, blend(mean, base, min(area / FULL_COVERAGE, 1.0)))

    # macros, tinted with their unit colour
    for box, name in macros:
        unit = unit_of(name)
        tint = blend(COLOURS[unit], CORE_BACKGROUND, 0.3) if unit != "other" else (225, 225, 225)
        left, top, right, bottom = pixel_box(box)
        canvas.fill(left, top, right + 1, bottom + 1, tint)
        canvas.outline(left, top, right, bottom, MACRO_OUTLINE)

    # band edges across the core
    for band in bands:
        rect = band["rect"]
        for y in (rect[1], rect[3]):
            row = int(round(to_row(y)))
            if 0 < row < height - 1:
                canvas.hline(core_box[0], core_box[2], row, BAND_EDGE)

    # lane columns
    for lane in lanes:
        canvas.outline(*pixel_box(lane["rect"]), LANE_EDGE, dash=(3, 2))

    # spare islands, ringed so that they show at this scale
    for box in islands.values():
        left, top, right, bottom = pixel_box((box[0] - 1.5, box[1] - 1.5, box[2] + 1.5, box[3] + 1.5))
        canvas.outline(left, top, right, bottom, COLOURS["spare"])
        canvas.outline(left - 1, top - 1, right + 1, bottom + 1, COLOURS["spare"])

    # band and lane names
    for band in bands:
        rect = band["rect"]
        left, top, right, bottom = pixel_box(rect)
        if bottom - top >= GLYPH_HEIGHT + 3:
            canvas.label(left + 2, top + 2, band["name"], TEXT, CORE_BACKGROUND)
    for lane in lanes:
        left, top, right, bottom = pixel_box(lane["rect"])
        canvas.label(right - 2 - len(lane["name"]) * TEXT_PITCH, bottom - GLYPH_HEIGHT - 2, lane["name"], TEXT,
                     CORE_BACKGROUND)

    # legend
    row = height + 4
    if args.title:
        canvas.text(4, row, args.title, TEXT)
        row += 11
    column_width = (width - 8) // legend_columns
    for index, (key, _, label, colour) in enumerate(UNITS):
        left = 4 + (index % legend_columns) * column_width
        top = row + (index // legend_columns) * 11
        canvas.fill(left, top, left + 8, top + 8, colour)
        canvas.outline(left, top, left + 7, top + 7, MACRO_OUTLINE)
        canvas.text(left + 11, top + 1, label, TEXT)

    canvas.write_png(args.out)

    # summary
    print(f"layout picture: {args.out}, {canvas.width} x {canvas.height} pixels at {resolution} um a pixel")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros, "
          f"{sum(counts.values())} cells drawn, {skipped['filler']} fillers and {skipped['tap']} taps left out")
    print(f"{'unit':<16} {'colour':<8} {'cells':>7}")
    for key, _, _, colour in UNITS:
        print(f"{key:<16} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {counts[key]:>7}")
    print(f"spare islands: {len(islands)}, ringed in black")
    print(f"bands: {', '.join(band['name'] for band in bands) if bands else 'none in the floorplan'} (black lines)")
    if not lanes:
        print("lanes: the floorplan has no lane columns, so none are drawn")
        return
    print("lanes: dashed outlines, cells of each lane inside its own column")
    for lane in lanes:
        rect = lane["rect"]
        centres = [(x, y) for name, x, y in fma_cells if name.startswith(lane["pattern"])]
        inside = sum(1 for x, y in centres if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3])
        share = 100.0 * inside / len(centres) if centres else 0.0
        print(f"  {lane['name']:<8} {inside:>6} of {len(centres):>6} cells ({share:.1f}%)")


if __name__ == "__main__":
    main()
