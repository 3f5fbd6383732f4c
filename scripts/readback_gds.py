# ---------------------------------------------------------------------------
# readback_gds.py    Hand-off GDS read back with KLayout
# ---------------------------------------------------------------------------

# klayout -zz -r readback_gds.py -rd gds=... -rd def_file=... -rd tech_file=... -rd top=... -rd black_boxes="..."

import re
import sys
import time

import pya

started = time.time()
failures = 0
verdicts = 0


def verdict(name, summary, faults):
    global failures, verdicts
    verdicts += 1
    if not faults:
        print(f"pass  {name:<18} {summary}")
        return
    failures += 1
    print(f"FAIL  {name:<18} {len(faults)} {'fault' if len(faults) == 1 else 'faults'}; {summary}")
    for fault in faults[:5]:
        print(f"      {'':<18} {fault}")
    if len(faults) > 5:
        print(f"      {'':<18} and {len(faults) - 5} more")


def finish():
    seconds = time.time() - started
    if failures:
        print(f"readback_gds: {failures} of {verdicts} checks failed on {gds} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"readback_gds: all {verdicts} checks passed on {gds} ({seconds:.0f} s)")
    sys.exit(0)


# ---------------------------------------------------------------------------
# Reference figures from the delivered DEF and the kit's layer map
# ---------------------------------------------------------------------------

units = die = components = None
pin_names = set()
with open(def_file) as handle:
    section = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS "):
            components = int(line.split()[1])
        elif line.startswith("PINS "):
            section = "pins"
        elif line.startswith("END PINS"):
            break
        elif section == "pins":
            match = re.match(r"^\s*- (\S+) \+ NET", line)
            if match:
                pin_names.add(match.group(1).replace("\\", ""))
if None in (units, die, components) or not pin_names:
    print(f"readback_gds: cannot read units, die, components and pins from {def_file}")
    sys.exit(1)

layer_map = {}
with open(tech_file) as handle:
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
        layer_map[(int(layer), int(datatype))] = name
if not layer_map:
    print(f"readback_gds: no layer map in {tech_file}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict("read", f"{gds} does not read", [str(error).splitlines()[0]])
    finish()
tops = [cell.name for cell in layout.top_cells()]
verdict("read", f"{layout.cells()} cells, {len(tops)} top cell ({', '.join(tops)}), dbu {layout.dbu} um",
        [] if tops == [top] else [f"top cells {', '.join(tops) or 'none'}, expected {top}"])
if top not in tops:
    finish()
top_cell = layout.cell(top)

# ---------------------------------------------------------------------------
# Outline and instances
# ---------------------------------------------------------------------------

box = top_cell.bbox()
scale = layout.dbu * units
faults = []
outline = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
if outline != die:
    faults.append(f"top cell extent {outline} against the DEF die {die} (DEF units)")
# Vias come through as cells of their own and are not components.
placed = sum(instance.size() for instance in top_cell.each_inst() if not instance.cell.name.startswith("VIA_"))
if placed != components:
    faults.append(f"{placed} instances against {components} DEF components")
verdict("outline", f"{box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, {placed} instances", faults)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

expected_empty = set(black_boxes.split())
faults = []
empty_found = set()
masters = 0
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    masters += not cell.name.startswith("VIA_")
    if cell.is_empty():
        if cell.name in expected_empty:
            empty_found.add(cell.name)
        else:
            faults.append(f"cell {cell.name} has no layout")
for name in sorted(expected_empty - empty_found):
    faults.append(f"black box {name} is not placed")
verdict("cells", f"{masters} masters placed, black boxes {', '.join(sorted(empty_found))}",
        faults)

# ---------------------------------------------------------------------------
# Layers and pins
# ---------------------------------------------------------------------------

faults = []
present = []
labels = set()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = layer_map.get((info.layer, info.datatype))
    own = top_cell.shapes(layer_index)
    if own.size() and name is None:
        faults.append(f"top cell has {own.size()} shapes on {info.layer}/{info.datatype}, which the layer map lacks")
    if name and not top_cell.begin_shapes_rec(layer_index).at_end():
        present.append(name)
    for shape in own.each(pya.Shapes.STexts):
        labels.add(shape.text_string)
for name in [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]:
    if name not in present:
        faults.append(f"no shapes on {name}")
verdict("layers", f"{len(present)} mapped layers with shapes", faults)

missing = sorted(pin_names - labels)
verdict("pins", f"{len(pin_names & labels)} of {len(pin_names)} DEF pins labelled in the top cell",
        [f"pin {name} has no label" for name in missing])

finish()
