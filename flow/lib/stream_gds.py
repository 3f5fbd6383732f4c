# ---------------------------------------------------------------------------
# stream_gds.py    DEF to GDS with the kit's layer map
# ---------------------------------------------------------------------------

# klayout -zz -r stream_gds.py -rd def_file=... -rd tech_file=... -rd lefs="..." -rd gds_files="..."
#   -rd top=... -rd black_boxes="..." -rd out=...

import sys

import pya

errors = 0

# Technology and layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology names its LEFs relative to the DEF's folder; absolute paths keep the vias.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: no cell {top} in {def_file}")
    sys.exit(1)

# Cell layouts replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files.split():
    layout.read(gds_file)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)

allowed_empty = set(black_boxes.split())
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# Vias and wires must have come through
via_shapes = 0
for layer_index in output.layer_indexes():
    info = output.get_info(layer_index)
    if info.layer in (21, 25, 35, 45, 55, 65, 75, 85):
        shapes = output_top.begin_shapes_rec(layer_index)
        if not shapes.at_end():
            via_shapes += 1
if via_shapes == 0:
    print("stream: no via shapes in the top cell")
    errors += 1

if errors:
    sys.exit(1)
output.write(out)
print(f"stream: wrote {out}, {sum(1 for _ in output.each_cell())} cells")
