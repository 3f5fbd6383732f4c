# ---------------------------------------------------------------------------
# check_via_enclosure.py    Via enclosure on two opposite sides, measured over the whole GDS
# ---------------------------------------------------------------------------

# klayout -zz -r check_via_enclosure.py -rd gds=... -rd top=... [-rd report=FILE]
#
# The kit's rules of the form "minimum enclosure of Vn by Mk on at least two opposite sides" (the kit's
# design rule manual, back-end via rules) hold for every via cut: its left and right sides, or its top and
# bottom sides, are both enclosed by the metal by at least the rule's figure. Sign-off's rule deck reads only
# some windows of the die, and its projection measure does not see a side whose enclosure is zero, such as
# a cut flush with the end of a strap as wide as the cut.
#
# This check reads every cut of the whole top cell, flattened. A cut passes if the metal covers the cut
# grown by the figure in x, or the cut grown by the figure in y. Each failing cut is measured side by side:
# the largest enclosure, to the layout's grid, that the metal covers along the whole side. A cut that is
# not a rectangle, a layer that is missing from the layout, or a rule with no cut at all fails.
#
# Not read: V1.M1.EN.1, which gives two figures (5 nm and 2 nm) and does not say how they combine, and the
# pad rule V9.PAD.EN.2, since the block has no pad layer.

import sys
import time

import pya

started = time.time()
failures = 0
verdicts = 0

# Rule, via layer, metal layer, figure in nm; the layer numbers are the kit's layer map (drawing purpose).
RULES = [
    ("V2.M2.EN.1", "V2", (25, 0), "M2", (20, 0), 5),
    ("V3.M3.EN.1", "V3", (35, 0), "M3", (30, 0), 5),
    ("V3.M4.EN.2", "V3", (35, 0), "M4", (40, 0), 11),
    ("V4.M4.EN.1", "V4", (45, 0), "M4", (40, 0), 11),
    ("V5.M5.EN.1", "V5", (55, 0), "M5", (50, 0), 11),
    ("V6.M6.EN.1", "V6", (65, 0), "M6", (60, 0), 11),
    ("V7.M7.EN.1", "V7", (75, 0), "M7", (70, 0), 11),
    ("V8.M8.EN.1", "V8", (85, 0), "M8", (80, 0), 20),
    ("V8.M9.EN.2", "V8", (85, 0), "M9", (90, 0), 20),
]

report_file = globals().get("report", "")


def verdict(name, summary, faults):
    global failures, verdicts
    verdicts += 1
    if not faults:
        print(f"pass  {name:<12} {summary}")
        return
    failures += 1
    print(f"FAIL  {name:<12} {len(faults)} {'fault' if len(faults) == 1 else 'faults'}; {summary}")
    for fault in faults[:8]:
        print(f"      {'':<12} {fault}")
    if len(faults) > 8:
        print(f"      {'':<12} and {len(faults) - 8} more")


def finish():
    seconds = time.time() - started
    if failures:
        print(f"via_enclosure: {failures} of {verdicts} checks failed on {gds} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"via_enclosure: all {verdicts} checks passed on {gds} ({seconds:.0f} s)")
    sys.exit(0)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict("read", f"{gds} does not read", [str(error).splitlines()[0]])
    finish()
top_cell = layout.cell(top)
if top_cell is None:
    verdict("read", f"no cell {top} in {gds}", [f"top cell {top} missing"])
    finish()
dbu_nm = layout.dbu * 1000.0
regions = {}


def region(name, spec):
    if name not in regions:
        index = layout.find_layer(spec[0], spec[1])
        regions[name] = None if index is None else pya.Region(top_cell.begin_shapes_rec(index))
    return regions[name]


def covered(metal, box):
    """True if the metal covers the whole box."""
    return (pya.Region(box) - metal).is_empty()


def side_enclosure(metal, cut, side, limit):
    """Largest enclosure in dbu, up to limit, that the metal covers along one whole side of the cut."""
    def strip(extent):
        if side == "left":
            return pya.Box(cut.left - extent, cut.bottom, cut.left, cut.top)
        if side == "right":
            return pya.Box(cut.right, cut.bottom, cut.right + extent, cut.top)
        if side == "bottom":
            return pya.Box(cut.left, cut.bottom - extent, cut.right, cut.bottom)
        return pya.Box(cut.left, cut.top, cut.right, cut.top + extent)
    low, high = 0, limit
    while low < high:
        middle = (low + high + 1) // 2
        if covered(metal, strip(middle)):
            low = middle
        else:
            high = middle - 1
    return low


lines = []
for rule, via_name, via_spec, metal_name, metal_spec, figure in RULES:
    vias = region(via_name, via_spec)
    metal = region(metal_name, metal_spec)
    if vias is None or metal is None:
        missing = via_name if vias is None else metal_name
        verdict(rule, f"layer {missing} is not in the layout", [f"no layer {missing}"])
        continue
    cuts = vias.dup()
    cuts.merged_semantics = True
    count = cuts.count()
    if count == 0:
        verdict(rule, f"no {via_name} cut in {top}", [f"no {via_name} cut"])
        continue
    not_boxes = [polygon for polygon in cuts.each_merged() if not polygon.is_box()]
    if not_boxes:
        verdict(rule, f"{len(not_boxes)} {via_name} cuts are not rectangles and cannot be measured",
                [f"{via_name} cut at {polygon.bbox().center()} is not a rectangle" for polygon in not_boxes])
        continue
    grow = round(figure / dbu_nm)
    grown_x = cuts.sized(grow, 0, 2)
    grown_y = cuts.sized(0, grow, 2)
    short_x = grown_x.interacting(grown_x - metal)
    short_y = grown_y.interacting(grown_y - metal)
    failing = cuts.inside(short_x).inside(short_y)
    faults = []
    worst = None
    # Only the metal near the failing cuts is measured, which keeps each measure local.
    near = metal & failing.sized(2 * grow)
    for polygon in sorted(failing.each(), key=lambda polygon: (polygon.bbox().center().y, polygon.bbox().center().x)):
        cut = polygon.bbox()
        if not covered(near, cut):
            enclosure = {side: None for side in ("left", "right", "bottom", "top")}
            pair = -1
        else:
            enclosure = {side: side_enclosure(near, cut, side, grow) for side in ("left", "right", "bottom", "top")}
            pair = max(min(enclosure["left"], enclosure["right"]), min(enclosure["bottom"], enclosure["top"]))
        worst = pair if worst is None else min(worst, pair)
        place = f"{via_name} at ({cut.center().x * layout.dbu:.3f}, {cut.center().y * layout.dbu:.3f}) um"
        if pair < 0:
            text = f"{place}: cut not inside {metal_name}"
        else:
            sides = " ".join(f"{side} {enclosure[side] * dbu_nm:g}" for side in ("left", "right", "bottom", "top"))
            text = f"{place}: {sides} nm; best opposite pair {pair * dbu_nm:g} nm against {figure} nm"
        faults.append(text)
        lines.append(f"{rule}\t{text}")
    summary = f"{count} {via_name} cuts, each enclosed by {figure} nm of {metal_name} on two opposite sides"
    if faults and worst < 0:
        summary = f"{count} {via_name} cuts; a cut lies outside {metal_name}"
    elif faults:
        summary = f"{count} {via_name} cuts; worst opposite pair {worst * dbu_nm:g} nm against {figure} nm"
    verdict(rule, summary, faults)

if report_file:
    with open(report_file, "w") as handle:
        handle.write("# rule\tfailing cut (written by scripts/check_via_enclosure.py)\n")
        for line in lines:
            handle.write(line + "\n")

finish()
