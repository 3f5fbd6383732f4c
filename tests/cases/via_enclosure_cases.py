# ---------------------------------------------------------------------------
# via_enclosure_cases.py    Test layout for scripts/check_via_enclosure.py
# ---------------------------------------------------------------------------

# klayout -zz -r via_enclosure_cases.py -rd out=FILE.gds
#
# Writes a GDS (top cell via_cases, 0.25 nm grid, the kit's layer numbers) with one row for each rule that
# the check reads and eight cuts in each row, each drawn with the rule's metal as follows (w x h is the
# cut, f the rule's figure; the cut's left side is at x = 3 um * case + 2 um, its bottom at
# y = 4 um * row + 2 um):
#
#   0 end_ok         a line as wide as the cut, ending f above it and running 1 um below      passes
#   1 end_short      the same line ending f - 0.25 nm above the cut                            fails
#   2 end_flush      the same line ending flush with the cut's top                             fails
#   3 wide_ok        metal f wider than the cut on the left and right, flush at top and bottom passes
#   4 corner         metal f beyond the cut on the right and on the top only                   fails
#   5 short_edge     the line of case 0, whose last f covers only the left half of the cut     fails
#   6 no_metal       the cut alone                                                             fails
#   7 two_shapes_ok  the line of case 2 and a separate box of w x f on top of it               passes
#
# Every cut also sits in a 1 um square of each other metal that a rule reads for its via layer, so
# that each row fails only its own rule. The expected faults are tests/cases/via_enclosure_expected.txt.

import pya

RULES = [
    ("V2.M2.EN.1", (25, 0), (20, 0), 5, 18, 18),
    ("V3.M3.EN.1", (35, 0), (30, 0), 5, 18, 24),
    ("V3.M4.EN.2", (35, 0), (40, 0), 11, 18, 24),
    ("V4.M4.EN.1", (45, 0), (40, 0), 11, 24, 24),
    ("V5.M5.EN.1", (55, 0), (50, 0), 11, 24, 32),
    ("V6.M6.EN.1", (65, 0), (60, 0), 11, 32, 32),
    ("V7.M7.EN.1", (75, 0), (70, 0), 11, 32, 32),
    ("V8.M8.EN.1", (85, 0), (80, 0), 20, 40, 40),
    ("V8.M9.EN.2", (85, 0), (90, 0), 20, 40, 40),
]

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("via_cases")
scale = 4  # dbu per nm


def layer(spec):
    return layout.layer(spec[0], spec[1])


def box(spec, left, bottom, right, top_edge):
    top.shapes(layer(spec)).insert(pya.Box(left, bottom, right, top_edge))


for row, (rule, via, metal, figure, width, height) in enumerate(RULES):
    f = figure * scale
    w = width * scale
    h = height * scale
    others = {spec for name, via_spec, spec, *_ in RULES if via_spec == via and spec != metal}
    for case in range(8):
        x0 = (3000 * case + 2000) * scale
        y0 = (4000 * row + 2000) * scale
        x1, y1 = x0 + w, y0 + h
        box(via, x0, y0, x1, y1)
        for other in others:
            box(other, x0 - 500 * scale, y0 - 500 * scale, x0 + 500 * scale, y0 + 500 * scale)
        below = y0 - 1000 * scale
        if case == 0:
            box(metal, x0, below, x1, y1 + f)
        elif case == 1:
            box(metal, x0, below, x1, y1 + f - 1)
        elif case == 2:
            box(metal, x0, below, x1, y1)
        elif case == 3:
            box(metal, x0 - f, y0, x1 + f, y1)
        elif case == 4:
            box(metal, x0, y0, x1 + f, y1 + f)
        elif case == 5:
            box(metal, x0, below, x1, y1)
            box(metal, x0, y1, x0 + w // 2, y1 + f)
        elif case == 7:
            box(metal, x0, below, x1, y1)
            box(metal, x0, y1, x1, y1 + f)

layout.write(out)
print(f"via_enclosure_cases: wrote {out}, {len(RULES)} rules x 8 cuts")
