# ---------------------------------------------------------------------------
# picture_lib.py    Shared parts of the layout pictures, which run inside KLayout
# ---------------------------------------------------------------------------

# read_design(def_file, lef_files) returns a Design with the kit's cell classes and pins, each component's
# master, each net's connections and the clock trunk nets with their clock root (overview_image.py,
# trunk_image.py). Picture is the drawing: layers with their colours, text, and the PNG (also density_image.py).

import pya


class Design:
    pass


def cell_kind(design, master):
    if design.cell_class.get(master, "").startswith("BLOCK"):
        return "macro"
    if design.cell_class.get(master, "").startswith("CORE SPACER"):
        return "fill"
    inputs = design.cell_inputs.get(master, [])
    outputs = design.cell_outputs.get(master, [])
    if "CLK" in inputs and "GCLK" in outputs:
        return "gate"
    if "CLK" in inputs:
        return "flop"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic"


def read_cells(design, lef_files):
    design.cell_class = {}
    design.cell_inputs = {}
    design.cell_outputs = {}
    for lef_file in lef_files:
        macro = pin = direction = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    design.cell_inputs[macro] = []
                    design.cell_outputs[macro] = []
                elif macro and pin is None and words[0] == "CLASS":
                    design.cell_class[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    direction = None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    direction = "SUPPLY"
                elif pin and words[0] == "END" and words[1] == pin:
                    if direction == "INPUT":
                        design.cell_inputs[macro].append(pin)
                    elif direction == "OUTPUT":
                        design.cell_outputs[macro].append(pin)
                    pin = None
                elif macro and words[0] == "END" and words[1] == macro:
                    macro = None


def read_connections(design, def_file):
    design.masters = {}
    design.connections = {}
    section = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("    - "):
                words = line.split()
                design.masters[words[1]] = words[2]
            elif section == "nets":
                if line.startswith("    - "):
                    words = line.split()
                    net = words[1]
                    pins = design.connections.setdefault(net, [])
                    words = words[2:]
                elif line.startswith("      ("):
                    words = line.split()
                else:
                    continue
                for index, word in enumerate(words):
                    if word == "(":
                        pins.append((words[index + 1], words[index + 2]))
                    elif word == "+":
                        break


# A trunk net drives a buffer, an inverter or a clock gate, as in the rule check, and may drive registers too.
def find_trunks(design, clock_roots):
    driven_net = {}
    for net, pins in design.connections.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in design.cell_outputs.get(design.masters[instance], ()):
                driven_net[instance] = net
    design.trunk_root = {}
    queue = [(root, root) for root in clock_roots if root in design.connections]
    seen = set()
    while queue:
        net, root = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.connections[net]:
            if instance == "PIN" or pin not in design.cell_inputs.get(design.masters[instance], ()):
                continue
            kind = cell_kind(design, design.masters[instance])
            if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                design.trunk_root[net] = root
                if instance in driven_net:
                    queue.append((driven_net[instance], root))


def read_design(def_file, lef_files, clock_roots=("clk", "reg_clk")):
    design = Design()
    read_cells(design, lef_files)
    read_connections(design, def_file)
    find_trunks(design, clock_roots)
    return design


# The DEF with the kit's LEFs, each shape carrying its net's name as the property "net".
def read_layout(def_file, lef_files):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


class Picture:
    def __init__(self, dbu):
        self.canvas = pya.Layout()
        self.canvas.dbu = dbu
        self.cell = self.canvas.create_cell("picture")
        self.style = {}

    def shapes(self, index):
        return self.cell.shapes(index)

    def bbox(self):
        return self.cell.bbox()

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        index = self.canvas.layer(len(self.style) + 1, 0)
        self.style[index] = (name, fill, frame if frame is not None else fill, pattern, width)
        return index

    # Text centred on y, placed by anchor on x, turned by angle degrees about (x, y); returns its width.
    def label(self, target, text, x, y, height, anchor="left", angle=0):
        glyphs = pya.TextGenerator.default_generator().text(text, self.canvas.dbu, height / 700.0)
        box = glyphs.bbox()
        shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
        glyphs.move(shift_x, -box.height() // 2)
        glyphs.transform(pya.ICplxTrans(1.0, angle, False, int(x), int(y)))
        self.cell.shapes(target).insert(glyphs)
        return box.width()

    # Writes the drawing, grown by margin (database units) on each side, at image_width pixels; returns the height.
    def save(self, image, image_width, margin):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        cellview = view.show_layout(self.canvas, False)
        view.clear_layers()
        for index, (name, fill, frame, pattern, width) in self.style.items():
            properties = pya.LayerPropertiesNode()
            properties.source_layer = self.canvas.get_info(index).layer
            properties.source_datatype = 0
            properties.source_cellview = cellview
            properties.name = name
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.select_cell(self.cell.cell_index(), cellview)
        view.max_hier()
        frame = self.cell.bbox().enlarged(margin, margin)
        image_height = int(round(image_width * frame.height() / frame.width()))
        view.save_image_with_options(image, image_width, image_height, 0, 3, 0, frame.to_dtype(self.canvas.dbu),
                                     False)
        return image_height
