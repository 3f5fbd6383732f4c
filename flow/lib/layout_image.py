# ---------------------------------------------------------------------------
# layout_image.py    Layout picture of a placed DEF in KLayout
# ---------------------------------------------------------------------------
# klayout -zz -r flow/lib/layout_image.py -rd def_file=FILE -rd lefs="A B" -rd image=FILE [-rd layers="M1 M2"]
#   [-rd size="900 760"]

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Outlines of cells and macros, the M1 to M4 routing of the cells, no supply straps
shown = set(layers.split()) if "layers" in globals() else {"M1", "M2", "V1", "M4"}
colours = {"M2": 0x4a90d9, "M3": 0x2e9e48, "M4": 0xd9a21e, "M5": 0xc0392b, "M6": 0x8e44ad, "M7": 0x17202a}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    base = name.split(".")[0].split("/")[0] if name else ""
    properties.visible = base in shown or "OUTLINE" in name.upper() or "BOUNDARY" in name.upper()
    if base in colours and base in shown:
        properties.fill_color = colours[base]
        properties.frame_color = colours[base]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width, height = (int(value) for value in (size.split() if "size" in globals() else ["900", "760"]))
view.save_image(image, width, height)
