# ---------------------------------------------------------------------------
# ir_image.py    Static IR drop map of both rails as a PNG
# ---------------------------------------------------------------------------

# openroad -python -exit ir_image.py DATABASE IR_FOLDER IMAGE [TITLE]
# Sign-off models each SRAM by one supply node, so the whole outline of a macro takes that node's colour.

import os
import struct
import sys
import zlib

import odb

database_file, ir_folder, image_file = sys.argv[1:4]
title = sys.argv[4] if len(sys.argv) > 4 else ""
supply = 0.63
limit_mv = 0.02 * supply * 1000

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
width_um = int(die.xMax() / dbu) + 1
height_um = int(die.yMax() / dbu) + 1

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros[inst.getName().replace("\\", "")] = [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
if not macros:
    sys.exit("ir_image: no macros in " + database_file)

# ---------------------------------------------------------------------------
# Worst drop per square micron
# ---------------------------------------------------------------------------


def read_drop(net):
    path = os.path.join(ir_folder, net + ".voltage.csv")
    if not os.path.exists(path):
        sys.exit("ir_image: no " + path)
    grid = [[None] * width_um for _ in range(height_um)]
    macro_drop = {}
    pins = 0
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit("ir_image: unexpected header in " + path)
        for line in table:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                sys.exit("ir_image: unparsed line in " + path + ": " + line.strip())
            name = fields[0].replace("\\", "")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = 1000 * (supply - volts if net == "VDD" else volts)
            pins += 1
            if name in macros:
                macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
                continue
            column, row = min(int(x), width_um - 1), min(int(y), height_um - 1)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
    if pins == 0:
        sys.exit("ir_image: no pins in " + path)
    missing = [name for name in macros if name not in macro_drop]
    if missing:
        sys.exit("ir_image: no supply node for " + ", ".join(missing) + " in " + path)
    worst = max(max(value for value in row if value is not None) for row in grid if any(v is not None for v in row))
    worst = max([worst] + list(macro_drop.values()))
    return grid, macro_drop, worst


# ---------------------------------------------------------------------------
# Colours and lettering
# ---------------------------------------------------------------------------

WHITE, BLACK, EMPTY, OVER = (255, 255, 255), (0, 0, 0), (225, 225, 225), (150, 0, 170)


def colour(drop_mv):
    if drop_mv > limit_mv:
        return OVER
    value = max(0.0, drop_mv) / limit_mv
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 200)), (0.6, (120, 200, 80)), (0.8, (250, 200, 40)),
             (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "/": "00001 00010 00010 00100 01000 01000 10000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
}
for letter, rows in {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 01010 01010 00100 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
}.items():
    GLYPHS[letter] = rows


def text(canvas, x, y, string, scale=2):
    for character in string:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if rows is None:
            sys.exit("ir_image: no glyph for " + repr(character))
        for row, bits in enumerate(rows.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            canvas[y + row * scale + dy][x + column * scale + dx] = BLACK
        x += 6 * scale


def rectangle(canvas, x0, y0, x1, y1, rgb):
    for x in range(x0, x1 + 1):
        canvas[y0][x] = canvas[y1][x] = rgb
    for y in range(y0, y1 + 1):
        canvas[y][x0] = canvas[y][x1] = rgb


# ---------------------------------------------------------------------------
# Picture, north up, VDD left and VSS right
# ---------------------------------------------------------------------------

SCALE = 2
MARGIN = 12
HEADER = 44 if title else 28
FOOTER = 44
panel_width, panel_height = width_um * SCALE, height_um * SCALE
image_width = 2 * panel_width + 3 * MARGIN
image_height = HEADER + panel_height + FOOTER
canvas = [[WHITE] * image_width for _ in range(image_height)]
if title:
    text(canvas, MARGIN, 6, title)

summary = []
for panel, net in enumerate(["VDD", "VSS"]):
    grid, macro_drop, worst = read_drop(net)
    left = MARGIN + panel * (panel_width + MARGIN)
    top = HEADER
    for row in range(height_um):
        for column in range(width_um):
            value = grid[row][column]
            rgb = EMPTY if value is None else colour(value)
            for dy in range(SCALE):
                line = canvas[top + (height_um - 1 - row) * SCALE + dy]
                for dx in range(SCALE):
                    line[left + column * SCALE + dx] = rgb
    for name, (x0, y0, x1, y1) in macros.items():
        rgb = colour(macro_drop[name])
        px0, px1 = left + int(x0 * SCALE), left + int(x1 * SCALE) - 1
        py0, py1 = top + int((height_um - y1) * SCALE), top + int((height_um - y0) * SCALE) - 1
        for y in range(py0, py1 + 1):
            for x in range(px0, px1 + 1):
                canvas[y][x] = rgb
        rectangle(canvas, px0, py0, px1, py1, BLACK)
    rectangle(canvas, left - 1, top - 1, left + panel_width, top + panel_height, BLACK)
    label = "%s  WORST %.1f mV  %.2f%%" % (net, worst, worst / (10 * supply))
    text(canvas, left, top - 20, label)
    summary.append(label)

# Scale bar
bar_top = HEADER + panel_height + 10
bar_left, bar_width = MARGIN, 2 * panel_width // 3
for x in range(bar_width):
    rgb = colour(limit_mv * x / (bar_width - 1))
    for y in range(bar_top, bar_top + 10):
        canvas[y][bar_left + x] = rgb
for y in range(bar_top, bar_top + 10):
    for x in range(bar_left + bar_width + 6, bar_left + bar_width + 16):
        canvas[y][x] = OVER
text(canvas, bar_left, bar_top + 14, "0")
text(canvas, bar_left + bar_width - 60, bar_top + 14, "12.6 mV")
text(canvas, bar_left + bar_width + 22, bar_top, "OVER 2%")

# ---------------------------------------------------------------------------
# PNG
# ---------------------------------------------------------------------------


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = bytearray()
for line in canvas:
    raw += b"\x00" + bytes(value for rgb in line for value in rgb)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    image.write(chunk(b"IEND", b""))
print("ir_image: " + ", ".join(summary) + " -> " + image_file)
