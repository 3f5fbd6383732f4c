# ---------------------------------------------------------------------------
# trunk_image.py    Clock trunk wires by layer in a window of a routed DEF
# ---------------------------------------------------------------------------

# Generates the detail pictures of the clock trunks in runs/: standard cells, and the wire of every trunk net
# (flow/lib/picture_lib.py) in the window, by layer. Wire below M5 is allowed only at pin access (Tegu-BIN
# specification, section 11), so each picture also counts the trunk shapes on M2 to M4 and M7 in the window.
# klayout -zz -r flow/lib/trunk_image.py -rd def_file=FILE -rd lefs="A B" -rd image=FILE
#   -rd window="X1 Y1 X2 Y2" (um) [-rd title=TEXT] [-rd width=860]

import os
import sys

import pya


# KLayout ends with status 0 on a SystemExit that carries a message, so the message and the status are given apart.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


for key in ("def_file", "lefs", "image", "window"):
    if key not in globals():
        fail("trunk_image: -rd " + key + " is required")
image_width = int(globals().get("width", "860"))
title_text = globals().get("title", "")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_lib  # noqa: E402

clock_roots = ["clk", "reg_clk"]
design = picture_lib.read_design(def_file, lefs.split(), clock_roots)
if not design.trunk_root:
    fail("trunk_image: no clock trunk nets from " + " ".join(clock_roots) + " in " + def_file)

source = picture_lib.read_layout(def_file, lefs.split())
top = source.top_cell()
micron = int(round(1 / source.dbu))

try:
    x1, y1, x2, y2 = (float(value) for value in window.split())
except ValueError:
    fail("trunk_image: window must be four numbers in um, not '" + window + "'")
area = pya.Box(int(x1 * micron), int(y1 * micron), int(x2 * micron), int(y2 * micron))
if area.empty() or area.width() <= 0 or area.height() <= 0:
    fail("trunk_image: empty window " + window)


def source_layer(name):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name == name:
            return index
    return None


picture = picture_lib.Picture(source.dbu)
layer = picture.layer
label = picture.label

# Drawn bottom to top: cells, then the trunk wire from the lowest layer up.
cell_layer = layer("cells", 0xe4e4e4)
frame_layer = layer("window", 0xffffff, 0x303030, pattern=1, width=2)
wire_layers = [("M2", 0xf0b27a), ("M3", 0xe67e22), ("M4", 0x8e4585), ("M5", 0xd62728), ("M6", 0x1f5fbf),
               ("M7", 0x117a65)]
trunk_layers = {name: layer(name + " trunk", colour) for name, colour in wire_layers}
text_layer = layer("text", 0x303030)

for instance in top.each_inst():
    box = instance.bbox()
    if box.overlaps(area) and picture_lib.cell_kind(design, instance.cell.name) != "fill":
        picture.shapes(cell_layer).insert(box & area)
picture.shapes(frame_layer).insert(area)

# Wires narrower than a pixel are widened to 1.5 pixels, so that every trunk wire shows at this scale.
least_width = int(1.5 * area.width() / image_width)
counts = {}
for name, colour in wire_layers:
    index = source_layer(name)
    if index is None:
        fail("trunk_image: no layer " + name + " in " + def_file)
    region = pya.Region()
    for shape in top.shapes(index).each_overlapping(area):
        if shape.property("net") in design.trunk_root:
            region.insert(shape.polygon)
    counts[name] = region.count()
    widened = region.sized(max(0, least_width - 24) // 2) if name in ("M5", "M6") else region.sized(least_width // 4)
    picture.shapes(trunk_layers[name]).insert((widened & area).merged())
if counts["M5"] + counts["M6"] == 0:
    fail("trunk_image: no trunk wire on M5 or M6 in the window " + window)

# Legend and title below the window
text_height = area.height() // 30
key_y = area.bottom - 2 * text_height
key_x = area.left
for name, colour in wire_layers:
    swatch = pya.Box(key_x, key_y - text_height // 2, key_x + text_height, key_y + text_height // 2)
    picture.shapes(trunk_layers[name]).insert(swatch)
    key_x += 3 * text_height // 2
    key_x += label(text_layer, name, key_x, key_y, text_height) + 2 * text_height
label(text_layer, title_text, area.left, area.top + 3 * text_height, text_height)
label(text_layer, "clock trunk wire, x %g to %g um, y %g to %g um" % (x1, x2, y1, y2), area.left,
      area.top + 3 * text_height // 2, text_height)

image_height = picture.save(image, image_width, text_height)
print("trunk_image: window %s um, trunk shapes %s, %dx%d px" % (
    window, ", ".join("%s %d" % (name, counts[name]) for name, colour in wire_layers), image_width, image_height))
