# ---------------------------------------------------------------------------
# congestion_image.py    Global-route demand map as a PNG picture
# ---------------------------------------------------------------------------

# openroad -python -exit congestion_image.py DATABASE IMAGE
# Each pixel block is a tile of 8 x 8 GCells, coloured by the highest ratio over the routing layers of
# the nets whose guides cross it to the tracks it holds. Macros are drawn in grey.

import struct
import sys
import zlib

import odb

database_file, image_file = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
tech = database.getTech()

grid = block.getGCellGrid()
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
xs.append(die.xMax())
ys.append(die.yMax())
columns, rows = len(xs) - 1, len(ys) - 1
if columns < 2 or rows < 2:
    sys.exit("congestion_image: no GCell grid in " + database_file)


def cell_range(edges, low, high):
    first = max(0, next((i for i in range(len(edges) - 1) if edges[i + 1] > low), 0))
    last = first
    while last + 1 < len(edges) - 1 and edges[last + 1] < high:
        last += 1
    return first, last


# Demand by layer
routing_layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= 7]
demand = {layer.getName(): [[0] * columns for _ in range(rows)] for layer in routing_layers}
guides = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        layer = guide.getLayer()
        if layer.getName() not in demand:
            continue
        box = guide.getBox()
        column_low, column_high = cell_range(xs, box.xMin(), box.xMax())
        row_low, row_high = cell_range(ys, box.yMin(), box.yMax())
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                demand[layer.getName()][row][column] += 1
        guides += 1
if guides == 0:
    sys.exit("congestion_image: no global-route guides in " + database_file)

# Ratio to tracks, by tile
TILE = 8
columns_tiled, rows_tiled = (columns + TILE - 1) // TILE, (rows + TILE - 1) // TILE
ratio = [[0.0] * columns_tiled for _ in range(rows_tiled)]
for layer in routing_layers:
    pitch = layer.getPitch()
    vertical = str(layer.getDirection()).upper().endswith("VERTICAL")
    used = [[0.0] * columns_tiled for _ in range(rows_tiled)]
    tracks = [[0.0] * columns_tiled for _ in range(rows_tiled)]
    for row in range(rows):
        for column in range(columns):
            span = (xs[column + 1] - xs[column]) if vertical else (ys[row + 1] - ys[row])
            used[row // TILE][column // TILE] += demand[layer.getName()][row][column]
            tracks[row // TILE][column // TILE] += span / pitch
    for row in range(rows_tiled):
        for column in range(columns_tiled):
            ratio[row][column] = max(ratio[row][column], used[row][column] / max(1.0, tracks[row][column]))

macro_cells = set()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        column_low, column_high = cell_range(xs, box.xMin(), box.xMax())
        row_low, row_high = cell_range(ys, box.yMin(), box.yMax())
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                macro_cells.add((row // TILE, column // TILE))


def colour(value):
    value = min(value, 1.2) / 1.2
    if value < 0.5:
        scale = value / 0.5
        return (int(255 * scale), int(255 * scale), 255 - int(127 * scale))
    scale = (value - 0.5) / 0.5
    return (255, int(255 * (1 - scale)), int(128 * (1 - scale)))


# Picture, north up
columns, rows = columns_tiled, rows_tiled
scale = max(1, 900 // columns)
pixels = bytearray()
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        red, green, blue = colour(ratio[row][column])
        if (row, column) in macro_cells:
            red, green, blue = (red + 160) // 2, (green + 160) // 2, (blue + 160) // 2
        line += bytes((red, green, blue)) * scale
    for _ in range(scale):
        pixels += b"\x00" + line
width, height = columns * scale, rows * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    image.write(chunk(b"IEND", b""))

peak = max(max(line) for line in ratio)
over = sum(1 for line in ratio for value in line if value > 1.0)
print(f"congestion: {columns} x {rows} tiles of {TILE} x {TILE} GCells, {guides} guides, peak {peak:.2f}, "
      f"{over} tiles over their tracks")
