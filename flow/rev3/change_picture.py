# Picture of release 2.1's metal-only change: the wiring on M2 to M4 that the change
# added and removed against release 2.0.1 (an XOR of the merged GDS files) and the
# spares put to use, on the whole die and around the transform.
# klayout -zz -r flow/rev3/change_picture.py -rd start=A.gds -rd final=B.gds
#   -rd def_path=B.def -rd used=flow/rev3/spares_used.tsv -rd platform=PLATFORM_DIR -rd out=B.png
import re
import sys

import pya

LAYERS = [("M2", (20, 0)), ("M3", (30, 0)), ("M4", (40, 0))]
ADDED = pya.QColor(214, 39, 40)
REMOVED = pya.QColor(31, 119, 180)
SPARE = pya.QColor(44, 160, 44)
MACRO = pya.QColor(225, 225, 225)


def fail(text):
    print(f"ERROR change_picture: {text}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {str(error).splitlines()[0]}")
    if not layout.has_cell("mgw"):
        fail(f"{path} has no cell mgw")
    return layout, layout.cell("mgw")


def region(layout, top, key):
    index = layout.find_layer(*key)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


start_layout, start_top = read(start)
final_layout, final_top = read(final)
dbu = final_layout.dbu
die = final_top.bbox()
changes = []
for name, key in LAYERS:
    before = region(start_layout, start_top, key)
    after = region(final_layout, final_top, key)
    changes.append((name, (after - before).merged(), (before - after).merged()))

# spares put to use, and the macros for orientation, from the final DEF
names = [line.split("\t")[0] for line in open(used) if line.startswith("spare_")]
if not names:
    fail(f"{used} lists no spare")
places = {}
macros = []
def_units = None
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        def_units = int(line.split()[3])
        continue
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
    if not match:
        continue
    if def_units is None:
        fail(f"{def_path} places cells before its UNITS statement")
    # DEF units to the GDS's database units
    x, y = (round(int(match.group(value)) / def_units / dbu) for value in (3, 4))
    if match.group(1) in names:
        places[match.group(1)] = (x, y)
    elif match.group(2).startswith("fake"):
        macros.append((match.group(2), x, y))
missing = [name for name in names if name not in places]
if missing:
    fail(f"spares not placed in the DEF: {' '.join(missing)}")
# the macros have no layout in the kit: their size comes from their LEF
sizes = {}
for master in {master for master, _, _ in macros}:
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(f"{platform}/lef/{master}.lef").read())
    if not found:
        fail(f"the LEF of {master} gives no size")
    sizes[master] = (round(float(found.group(1)) / dbu), round(float(found.group(2)) / dbu))

# the zoom frame: the spares at the transform with the wiring around them
xform = [places[name] for name in names if name.startswith("spare_xform")]
frame = pya.Box(min(x for x, _ in xform), min(y for _, y in xform), max(x for x, _ in xform), max(y for _, y in xform))
frame = frame.enlarged(pya.Vector(int(12 / dbu), int(12 / dbu)))

scale_die = 900.0 / die.height()
scale_zoom = 900.0 / max(frame.width(), frame.height())
width = int(die.width() * scale_die) + int(frame.width() * scale_zoom) + 90
height = 900 + 110
image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def panel(box, scale, left, top, minimum):
    def point(x, y):
        return left + (x - box.left) * scale, top + (box.top - y) * scale

    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(80, 80, 80)), 1.0))
    painter.setBrush(pya.Qt.NoBrush)
    x0, y0 = point(box.left, box.top)
    painter.drawRect(pya.QRectF(x0, y0, box.width() * scale, box.height() * scale))
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(MACRO))
    for master, x, y in macros:
        w, h = sizes[master]
        macro = pya.Box(x, y, x + w, y + h) & box
        if macro.empty():
            continue
        mx, my = point(macro.left, macro.top)
        painter.drawRect(pya.QRectF(mx, my, macro.width() * scale, macro.height() * scale))
    for colour, index in ((REMOVED, 2), (ADDED, 1)):
        painter.setBrush(pya.QBrush(colour))
        for change in changes:
            for polygon in change[index].each():
                shape = polygon.bbox() & box
                if shape.empty():
                    continue
                sx, sy = point(shape.left, shape.top)
                painter.drawRect(pya.QRectF(sx, sy, max(shape.width() * scale, minimum),
                                            max(shape.height() * scale, minimum)))
    painter.setPen(pya.QPen(pya.QBrush(SPARE), 2.0))
    painter.setBrush(pya.Qt.NoBrush)
    for name in names:
        x, y = places[name]
        if not box.contains(pya.Point(x, y)):
            continue
        px, py = point(x, y)
        painter.drawEllipse(pya.QPointF(px, py), 5.0, 5.0)


panel(die, scale_die, 30, 60, 1.5)
zoom_left = 60 + die.width() * scale_die
panel(frame, scale_zoom, zoom_left, 60, 1.0)
# the zoom frame on the die
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1.5))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(pya.QRectF(30 + (frame.left - die.left) * scale_die, 60 + (die.top - frame.top) * scale_die,
                            frame.width() * scale_die, frame.height() * scale_die))

font = pya.QFont("DejaVu Sans")
font.setPixelSize(17)
painter.setFont(font)
painter.setPen(pya.QColor(20, 20, 20))
painter.drawText(pya.QPointF(30, 35), "Release 2.1 against 2.0.1: M2 to M4 wiring added (red) and removed (blue), "
                 "spares used (green circles), macros grey")
painter.drawText(pya.QPointF(30, height - 20),
                 f"whole die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um; right: "
                 f"{frame.width() * dbu:.1f} x {frame.height() * dbu:.1f} um around the transform's spares")
painter.end()
if not image.save(out, "PNG"):
    fail(f"{out} could not be written")
added = sum(change[1].area() for change in changes) * dbu * dbu
removed = sum(change[2].area() for change in changes) * dbu * dbu
print(f"change_picture: {out}, {len(names)} spares, M2 to M4 area added {added:.3f} um2, removed {removed:.3f} um2")
