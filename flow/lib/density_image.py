# ---------------------------------------------------------------------------
# density_image.py    Placement density map of a placed DEF
# ---------------------------------------------------------------------------

# Generates the placement density picture: cell area over row area per bin, with the macros outlined.
# klayout -zz -r flow/lib/density_image.py -rd def_file=FILE -rd lefs="A B" -rd image=FILE [-rd bin=5]

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_lib  # noqa: E402


# KLayout ends with status 0 on a SystemExit that carries a message, so the message and the status are given apart.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


image_width = int(globals().get("width", "860"))
bin_microns = float(globals().get("bin", "5"))

# ---------------------------------------------------------------------------
# Library cells
# ---------------------------------------------------------------------------

cell_class = {}
cell_size = {}
for lef_file in lefs.split():
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in cell_class:
                cell_class[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE" and macro not in cell_size:
                cell_size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1] == macro:
                macro = None

# ---------------------------------------------------------------------------
# Rows and components
# ---------------------------------------------------------------------------

units = None
die = None
rows = []
cells = []
macros = []
section = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            site_width, site_height = (int(round(value * units)) for value in cell_size[words[2]])
            x, y = int(words[3]), int(words[4])
            rows.append(pya.Box(x, y, x + int(words[7]) * site_width, y + int(words[9]) * site_height))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and words[1] == "COMPONENTS":
            break
        elif section == "components" and words[0] == "-":
            master = words[2]
            if master not in cell_size:
                fail("density_image: no LEF size for " + master)
            if "(" not in words:
                continue
            place = words.index("(")
            x, y, orient = int(words[place + 1]), int(words[place + 2]), words[place + 4]
            width, height = (int(round(value * units)) for value in cell_size[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if cell_class.get(master, "").startswith("BLOCK"):
                macros.append((words[1], pya.Box(x, y, x + width, y + height)))
            elif not cell_class.get(master, "").startswith("CORE SPACER"):
                cells.append(pya.Box(x, y, x + width, y + height))
if units is None or die is None or not rows or not cells:
    fail("density_image: no units, die area, rows or placed cells in " + def_file)

# ---------------------------------------------------------------------------
# Density per bin
# ---------------------------------------------------------------------------

bin_size = int(bin_microns * units)
bin_columns = -(-die.width() // bin_size)
bin_rows = -(-die.height() // bin_size)


def tile(row, column):
    return pya.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                   die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)


def binned_area(boxes):
    area = [[0.0] * bin_columns for row in range(bin_rows)]
    for box in boxes:
        for row in range((box.bottom - die.bottom) // bin_size, (box.top - 1 - die.bottom) // bin_size + 1):
            for column in range((box.left - die.left) // bin_size, (box.right - 1 - die.left) // bin_size + 1):
                area[row][column] += (box & tile(row, column)).area()
    return area


cell_area = binned_area(cells)
row_area = binned_area(rows)

# Bins with less than a tenth of their area in rows, at macro halos and the core margin, are left blank so
# that a few cells on a sliver of row do not read as a hot spot.
density = [[None] * bin_columns for row in range(bin_rows)]
for row in range(bin_rows):
    for column in range(bin_columns):
        if row_area[row][column] >= 0.1 * bin_size * bin_size:
            density[row][column] = cell_area[row][column] / row_area[row][column]
peak = max(value for line in density for value in line if value is not None)
utilization = sum(map(sum, cell_area)) / sum(map(sum, row_area))

# ---------------------------------------------------------------------------
# Canvas
# ---------------------------------------------------------------------------

picture = picture_lib.Picture(1.0 / units)
layer = picture.layer
label = picture.label


# Ten steps of the viridis scale, 0 to 100 %
scale = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]

# Drawn bottom to top
blank_layer = layer("no rows", 0xe4e4e4)
scale_layers = [layer("density", colour) for colour in scale]
die_layer = layer("die", 0xffffff, 0x303030, pattern=1, width=2)
macro_layer = layer("macros", 0xffffff, 0x202020, pattern=1, width=2)
text_layer = layer("text", 0x303030)
macro_text_layer = layer("macro names", 0x303030)

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

for row in range(bin_rows):
    for column in range(bin_columns):
        value = density[row][column]
        if value is None:
            picture.shapes(blank_layer).insert(tile(row, column) & die)
        else:
            step = min(int(value * len(scale)), len(scale) - 1)
            picture.shapes(scale_layers[step]).insert(tile(row, column) & die)
picture.shapes(die_layer).insert(die)

text_height = int(4.2 * units)
for name, box in macros:
    picture.shapes(macro_layer).insert(box)
    bank, memory = (name.split(".") + ["", ""])[:2]
    text = bank.replace("u_bank", "bank ") + " " + memory.replace("u_", "").replace("_ram", "")
    label(macro_text_layer, text, box.center().x, box.center().y, text_height * 4 // 5, "centre", 90)

# ---------------------------------------------------------------------------
# Colour scale
# ---------------------------------------------------------------------------

bar_left = die.right + 6 * units
bar_width = 6 * units
step_height = die.height() // len(scale)
for step, target in enumerate(scale_layers):
    bottom = die.bottom + step * step_height
    picture.shapes(target).insert(pya.Box(bar_left, bottom, bar_left + bar_width, bottom + step_height))
for step in range(0, len(scale) + 1, 2):
    label(text_layer, "%d%%" % (100 * step // len(scale)), bar_left + bar_width + text_height // 2,
          die.bottom + step * step_height, text_height)

note = "cell area / row area per %g um bin, %.1f%% overall, %.0f%% peak" % (
    bin_microns, 100 * utilization, 100 * peak)
label(text_layer, note, die.left, die.bottom - 2 * text_height, text_height)

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

image_height = picture.save(image, image_width, 2 * units)
print("density_image: %d cells, %d macros, %dx%d bins of %g um, utilization %.1f%%, peak %.1f%%, %dx%d px" % (
    len(cells), len(macros), bin_columns, bin_rows, bin_microns, 100 * utilization, 100 * peak,
    image_width, image_height))
