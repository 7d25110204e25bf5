# Bad and good cases of the mask comparison: a copy of a GDS with one box added to
# the top cell. klayout -zz -r tests/cases/gds_edit.py -rd case=CASE -rd source=A.gds
#   -rd out=B.gds -rd top=mgw
#   m1_inside   an 18 x 22 nm M1 box (a VIA12 enclosure) within an M1 shape of a cell
#   m1_outside  the same box where no M1 shape lies
#   m5          a 0.1 um square on M5 where no M5 shape lies
import sys

import pya

LAYERS = {"M1": (19, 0), "M5": (50, 0)}

layout = pya.Layout()
layout.read(source)
cell = layout.cell(top)
dbu = layout.dbu
name = "M5" if case == "m5" else "M1"
index = layout.find_layer(*LAYERS[name])
region = pya.Region(cell.begin_shapes_rec(index))
width, height = (100, 100) if case == "m5" else (18, 22)
width, height = int(round(width * 0.001 / dbu)), int(round(height * 0.001 / dbu))
box = None
if case == "m1_inside":
    for polygon in region.each():
        bounds = polygon.bbox()
        if polygon.is_box() and bounds.width() >= width and bounds.height() >= height:
            center = bounds.center()
            box = pya.Box(center.x - width // 2, center.y - height // 2, center.x + width // 2, center.y + height // 2)
            break
elif case in ("m1_outside", "m5"):
    outline = cell.bbox()
    step = int(round(0.37 / dbu))
    for y in range(outline.bottom + 20 * step, outline.top - 20 * step, step):
        for x in range(outline.left + 20 * step, outline.right - 20 * step, step):
            candidate = pya.Box(x, y, x + width, y + height)
            if region.interacting(pya.Region(candidate.enlarged(pya.Vector(50, 50)))).is_empty():
                box = candidate
                break
        if box:
            break
else:
    sys.exit(f"gds_edit: unknown case {case}")
if box is None:
    sys.exit(f"gds_edit: no place found for case {case}")
cell.shapes(index).insert(box)
layout.write(out)
print(f"gds_edit: {case}: {name} box {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
