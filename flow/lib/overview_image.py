# ---------------------------------------------------------------------------
# overview_image.py    Floorplan picture of a routed DEF
# ---------------------------------------------------------------------------

# Generates the README layout picture: cell density, SRAM macros, top power straps, clock trunks and pins.
# klayout -zz -r flow/lib/overview_image.py -rd def_file=FILE -rd lefs="A B" -rd image=FILE [-rd width=860]

import os
import sys

import pya


# KLayout ends with status 0 on a SystemExit that carries a message, so the message and the status are given apart.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


image_width = int(globals().get("width", "860"))

# ---------------------------------------------------------------------------
# Cells, connections and clock trunks (flow/lib/picture_lib.py)
# ---------------------------------------------------------------------------

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_lib  # noqa: E402

clock_roots = ["clk", "reg_clk"]
design = picture_lib.read_design(def_file, lefs.split(), clock_roots)
trunk_root = design.trunk_root
if not trunk_root:
    fail("overview_image: no clock trunk nets from " + " ".join(clock_roots))


def cell_kind(master):
    return picture_lib.cell_kind(design, master)


cell_class = design.cell_class

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

source = picture_lib.read_layout(def_file, lefs.split())
top = source.top_cell()
micron = int(round(1 / source.dbu))


def source_layer(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            return index
    return None


die = top.bbox_per_layer(source_layer("OUTLINE"))
if die.empty():
    fail("overview_image: no die outline in " + def_file)

picture = picture_lib.Picture(source.dbu)
layer = picture.layer
label = picture.label

# Drawn bottom to top
density_colours = [0xf0f0f0, 0xe0e0e0, 0xcecece, 0xb8b8b8]
density_layers = [layer("cells", colour) for colour in density_colours]
die_layer = layer("die", 0xffffff, 0x303030, pattern=1, width=2)
macro_layer = layer("macros", 0xdce8f5, 0x1b3a5c, width=2)
strap_layers = {"M8": layer("M8", 0xf3c061, pattern=5), "M9": layer("M9", 0xf3c061, pattern=5)}
trunk_layers = {"clk": layer("clk trunk", 0xd62728), "reg_clk": layer("reg_clk trunk", 0x1f5fbf)}
pin_layer = layer("pins", 0x0b7a75)
macro_text_layer = layer("macro names", 0x1b3a5c)
text_layer = layer("text", 0x303030)

# ---------------------------------------------------------------------------
# Standard-cell density
# ---------------------------------------------------------------------------

bin_size = 3 * micron
columns = -(-die.width() // bin_size)
rows = -(-die.height() // bin_size)


def tile(row, column):
    return pya.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                   die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)


cell_area = [[0.0] * columns for row in range(rows)]
macros = []
for instance in top.each_inst():
    kind = cell_kind(instance.cell.name)
    box = instance.bbox()
    if kind == "macro":
        macros.append(instance)
        continue
    if kind == "fill" or instance.cell.name not in cell_class:
        continue
    for row in range((box.bottom - die.bottom) // bin_size, (box.top - 1 - die.bottom) // bin_size + 1):
        for column in range((box.left - die.left) // bin_size, (box.right - 1 - die.left) // bin_size + 1):
            cell_area[row][column] += (box & tile(row, column)).area()

for row in range(rows):
    for column in range(columns):
        density = cell_area[row][column] / float(bin_size * bin_size)
        if density >= 0.05:
            level = min(int(density * len(density_layers)), len(density_layers) - 1)
            picture.shapes(density_layers[level]).insert(tile(row, column) & die)

# ---------------------------------------------------------------------------
# Macros, straps, trunks
# ---------------------------------------------------------------------------

picture.shapes(die_layer).insert(die)

text_height = int(4.2 * micron)
for instance in macros:
    box = instance.bbox()
    picture.shapes(macro_layer).insert(box)
    name = next(iter(instance.properties().values()), "")
    bank, memory = (name.split(".") + ["", ""])[:2]
    text = bank.replace("u_bank", "bank ") + " " + memory.replace("u_", "").replace("_ram", "")
    label(macro_text_layer, text, box.center().x, box.center().y, text_height * 4 // 5, "centre", 90)

# Strap shapes keep their drawn width with a light hatch, so the macros and cells stay visible below them.
for name, target in strap_layers.items():
    index = source_layer(name)
    if index is None or top.shapes(index).is_empty():
        fail("overview_image: no " + name + " straps in " + def_file)
    picture.shapes(target).insert(top.shapes(index))

# Trunk wires are widened to about 1.5 pixels, because an M5 wire is far below one pixel at this scale.
trunk_width = int(1.5 * die.width() / image_width)
trunk_shapes = {root: pya.Region() for root in clock_roots}
for name in ("M5", "M6"):
    index = source_layer(name)
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in trunk_root:
            trunk_shapes[trunk_root[net]].insert(shape.polygon)
for root, region in trunk_shapes.items():
    if region.is_empty():
        fail("overview_image: no M5 or M6 wire on the " + root + " trunk nets in " + def_file)
    picture.shapes(trunk_layers[root]).insert(region.sized(trunk_width // 2).merged())

# ---------------------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------------------

interfaces = [("prim_", "primitive link"), ("direct_", "direct stream"), ("m_axi_", "AXI4 write master"),
              ("s_axil_", "AXI4-Lite"), ("scan_", "scan"), ("", "clocks, resets and irq")]
tick = 3 * micron
tick_width = 4 * micron // 5
edge_pins = {"west": {}, "east": {}, "north": {}, "south": {}}
for index in source.layer_indexes():
    if not source.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        x, y = shape.text_pos.x, shape.text_pos.y
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distance, key=distance.get)
        group = next(title for prefix, title in interfaces if shape.text_string.startswith(prefix))
        edge_pins[edge][group] = edge_pins[edge].get(group, 0) + 1
        if edge in ("west", "east"):
            outer = die.left - tick if edge == "west" else die.right + tick
            tick_box = pya.Box(min(outer, x), y - tick_width // 2, max(outer, x), y + tick_width // 2)
        else:
            outer = die.bottom - tick if edge == "south" else die.top + tick
            tick_box = pya.Box(x - tick_width // 2, min(outer, y), x + tick_width // 2, max(outer, y))
        picture.shapes(pin_layer).insert(tick_box)

gap = tick + int(3.5 * micron)
for edge, groups in edge_pins.items():
    if not groups:
        continue
    text = ", ".join("%s (%d)" % (group, count) for group, count in sorted(groups.items(), key=lambda item: -item[1]))
    if edge == "west":
        label(text_layer, text, die.left - gap, die.center().y, text_height, "centre", 90)
    elif edge == "east":
        label(text_layer, text, die.right + gap, die.center().y, text_height, "centre", 270)
    elif edge == "north":
        label(text_layer, text, die.center().x, die.top + gap, text_height, "centre")
    else:
        label(text_layer, text, die.center().x, die.bottom - gap, text_height, "centre")

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

keys = [(density_layers[2], "standard cells"), (macro_layer, "SRAM macro"), (strap_layers["M9"], "M8/M9 straps"),
        (trunk_layers["clk"], "clk trunk"), (trunk_layers["reg_clk"], "reg_clk trunk")]
key_y = die.bottom - gap - int(2.4 * text_height)
key_x = die.left
for target, text in keys:
    swatch = pya.Box(key_x, key_y - text_height // 2, key_x + text_height, key_y + text_height // 2)
    picture.shapes(target).insert(swatch)
    key_x += 3 * text_height // 2
    key_x += label(text_layer, text, key_x, key_y, text_height) + 2 * text_height
label(text_layer, "%.1f x %.1f um" % (die.width() / micron, die.height() / micron), die.right, die.top + gap,
      text_height, "right")

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

image_height = picture.save(image, image_width, 2 * micron)
print("overview_image: %d trunk nets (%s), %d macros, %d pins, %dx%d px" % (
    len(trunk_root), ", ".join("%s %d" % (root, list(trunk_root.values()).count(root)) for root in clock_roots),
    len(macros), sum(sum(groups.values()) for groups in edge_pins.values()), image_width, image_height))
