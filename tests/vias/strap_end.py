# ---------------------------------------------------------------------------
# strap_end.py    Damaged copy of a GDS: one M7 strap ends 4 nm past its last V7 cut
# ---------------------------------------------------------------------------

# klayout -zz -r strap_end.py -rd gds=IN.gds -rd top=tegu_bin -rd out=OUT.gds
#
# Takes the top-most V7 cut of the layout, cuts the top cell's M7 off 4 nm above it, and writes the copy.
# That is the fault of a grid whose via array runs to the end of a one-track M7 strap. The via enclosure
# check must then fail under V7.M7.EN.1 with more faults than on the untouched layout.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
m7 = layout.find_layer(70, 0)
v7 = layout.find_layer(75, 0)
if top_cell is None or m7 is None or v7 is None:
    print("strap_end: no top cell, M7 or V7 in the layout")
    sys.exit(1)

cuts = pya.Region(top_cell.begin_shapes_rec(v7))
if cuts.is_empty():
    print("strap_end: no V7 cut")
    sys.exit(1)
cut = max((polygon.bbox() for polygon in cuts.each()), key=lambda box: (box.top, -box.left))
end = cut.top + round(0.004 / layout.dbu)
notch = pya.Box(cut.left - round(0.1 / layout.dbu), end, cut.right + round(0.1 / layout.dbu), end + round(2.0 / layout.dbu))

own = pya.Region(top_cell.shapes(m7))
before = own.area()
own -= pya.Region(notch)
top_cell.shapes(m7).clear()
top_cell.shapes(m7).insert(own)
layout.write(out)
print(f"strap_end: M7 cut off at y = {end * layout.dbu:.4f} um above the V7 cut at "
      f"({cut.center().x * layout.dbu:.3f}, {cut.center().y * layout.dbu:.3f}) um, "
      f"{(before - own.area()) * layout.dbu ** 2:.4f} um2 of M7 removed")
print("expect V7.M7.EN.1")
