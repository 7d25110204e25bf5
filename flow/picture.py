import collections
import math
import pya

regions = [
    ("read", "noc_clk", "read", (31, 119, 180)),
    ("write", "noc_clk", "write", (255, 127, 14)),
    ("mover", "noc_clk", "mover", (44, 160, 44)),
    ("staging", "noc_clk", "staging", (148, 103, 189)),
    ("noc_clk", "noc_clk", "ungated", (140, 86, 75)),
    ("mem_read", "mem_clk", "mem read", (23, 190, 207)),
    ("mem_write", "mem_clk", "mem write", (214, 39, 40)),
    ("mem_clk", "mem_clk", "ungated", (227, 119, 194)),
    ("apb_clk", "apb_clk", "ungated", (188, 189, 34)),
]
colour = {name: pya.QColor(*rgb) for name, _, _, rgb in regions}
colour["none"] = pya.QColor(190, 190, 190)
macro_groups = [
    ("u_read.g_buffer", "return buffer"),
    ("u_write.g_buffer", "write buffer"),
    ("u_stage.g_macro", "staging"),
]


def tint(base, share):
    return pya.QColor(
        int(base.red + (255 - base.red) * share),
        int(base.green + (255 - base.green) * share),
        int(base.blue + (255 - base.blue) * share))


def shade(base, share):
    return pya.QColor(int(base.red * (1 - share)), int(base.green * (1 - share)), int(base.blue * (1 - share)))


# shapes, layout, density and clock are file names given to klayout with -rd
die = core = None
cells, macros, straps, pins, wires = [], [], [], [], []
with open(shapes) as stream:
    for line in stream:
        field = line.split()
        if not field:
            continue
        kind = field[0]
        if kind == "die":
            die = [float(value) for value in field[1:5]]
        elif kind == "core":
            core = [float(value) for value in field[1:5]]
        elif kind == "cell":
            cells.append((field[1], field[2], [float(value) for value in field[3:7]]))
        elif kind == "macro":
            macros.append((field[1], field[2], [float(value) for value in field[3:7]]))
        elif kind == "strap":
            straps.append((field[1], field[2], [float(value) for value in field[3:7]]))
        elif kind == "pin":
            pins.append((field[1], [float(value) for value in field[2:6]]))
        elif kind == "wire":
            driver, sink = [float(value) for value in field[3:7]], [float(value) for value in field[7:11]]
            wires.append((field[1], field[2], (driver[0] + driver[2]) / 2, (driver[1] + driver[3]) / 2,
                           (sink[0] + sink[2]) / 2, (sink[1] + sink[3]) / 2))
        else:
            raise RuntimeError("unknown line in %s: %s" % (shapes, line.strip()))
if die is None or core is None or not cells or not macros:
    raise RuntimeError("%s holds no die, core, cells or macros" % shapes)
unknown = {region for _, region, _ in cells if region not in colour}
if unknown:
    raise RuntimeError("regions without a colour: " + " ".join(sorted(unknown)))


class Canvas:
    def __init__(self, width, scale, margin, legend_height, title=None):
        self.scale = scale
        self.margin = margin
        self.top = margin + (34 if title else 0)
        self.width = width
        self.height = int(self.top + (die[3] - die[1]) * scale + margin + legend_height)
        self.image = pya.QImage(self.width, self.height, pya.QImage.Format_ARGB32)
        self.image.fill(pya.QColor(255, 255, 255))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.left = (width - (die[2] - die[0]) * scale) / 2
        if title:
            self.text(margin, margin + 22, title, 20, bold=True)

    def x(self, value):
        return self.left + (value - die[0]) * self.scale

    def y(self, value):
        return self.top + (die[3] - value) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    def fill(self, box, brush, pen=None, width=1.0):
        if pen is None:
            self.painter.setPen(pya.Qt.NoPen)
        else:
            self.painter.setPen(pya.QPen(pya.QBrush(pen), width))
        self.painter.setBrush(pya.QBrush(brush))
        self.painter.drawRect(self.rect(box))

    def line(self, x0, y0, x1, y1, pen, width):
        self.painter.setPen(pya.QPen(pya.QBrush(pen), width))
        self.painter.drawLine(pya.QPointF(self.x(x0), self.y(y0)), pya.QPointF(self.x(x1), self.y(y1)))

    def font(self, size, bold=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        return font

    def text(self, x, y, text, size, bold=False, pen=None):
        self.painter.setFont(self.font(size, bold))
        self.painter.setPen(pen or pya.QColor(30, 30, 30))
        self.painter.drawText(pya.QPointF(x, y), text)

    def text_width(self, text, size, bold=False):
        return pya.QFontMetricsF(self.font(size, bold)).width(text)

    def halo_text(self, cx, cy, text, size, angle=0):
        path = pya.QPainterPath()
        font = self.font(size, True)
        width = pya.QFontMetricsF(font).width(text)
        path.addText(pya.QPointF(-width / 2, size * 0.36), font, text)
        self.painter.save()
        self.painter.translate(pya.QPointF(cx, cy))
        self.painter.rotate(angle)
        self.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 255, 255)), size * 0.28))
        self.painter.setBrush(pya.Qt.NoBrush)
        self.painter.drawPath(path)
        self.painter.setPen(pya.Qt.NoPen)
        self.painter.setBrush(pya.QBrush(pya.QColor(20, 20, 20)))
        self.painter.drawPath(path)
        self.painter.restore()

    def outline(self):
        self.fill(die, pya.QColor(255, 255, 255), pya.QColor(60, 60, 60), 1.5)
        self.fill(core, pya.QColor(244, 244, 244))

    def macros(self, brush, labels=True):
        for _, _, box in macros:
            self.fill(box, brush, pya.QColor(30, 30, 30), 1.6)
        if not labels:
            return
        for prefix, label in macro_groups:
            boxes = [box for name, _, box in macros if name.startswith(prefix)]
            if not boxes:
                continue
            group = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
            tall = group[3] - group[1] > group[2] - group[0]
            self.halo_text(self.x((group[0] + group[2]) / 2), self.y((group[1] + group[3]) / 2), label, 17, -90 if tall else 0)

    def straps(self):
        pen = pya.QColor(70, 70, 70, 60)
        for _, layer, box in straps:
            if layer in ("M5", "M6", "M7"):
                self.fill(box, pen)

    def pins(self):
        self.painter.setPen(pya.Qt.NoPen)
        self.painter.setBrush(pya.QBrush(pya.QColor(60, 60, 60)))
        for _, box in pins:
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            size = 3.0
            if box[0] <= die[0] + 0.5:
                shape = pya.QRectF(self.x(die[0]) - size, self.y(cy) - 0.5, size, 1.0)
            elif box[2] >= die[2] - 0.5:
                shape = pya.QRectF(self.x(die[2]), self.y(cy) - 0.5, size, 1.0)
            elif box[1] <= die[1] + 0.5:
                shape = pya.QRectF(self.x(cx) - 0.5, self.y(die[1]), 1.0, size)
            else:
                shape = pya.QRectF(self.x(cx) - 0.5, self.y(die[3]) - size, 1.0, size)
            self.painter.drawRect(shape)

    def swatch(self, x, y, brush, label, pen=None, width=1.0):
        self.painter.setPen(pya.QPen(pya.QBrush(pen or pya.QColor(40, 40, 40)), width))
        self.painter.setBrush(pya.QBrush(brush))
        self.painter.drawRect(pya.QRectF(x, y - 14, 16, 16))
        self.text(x + 22, y, label, 17)

    def stroke(self, x, y, pen, width, label):
        self.painter.setPen(pya.QPen(pya.QBrush(pen), width))
        self.painter.drawLine(pya.QPointF(x, y - 6), pya.QPointF(x + 16, y - 6))
        self.text(x + 22, y, label, 17)

    def region_legend(self, y, extras):
        step = (self.width - 2 * self.margin) / 3
        for index, clock in enumerate(["noc_clk", "mem_clk", "apb_clk"]):
            x = self.margin + index * step
            self.text(x, y, clock, 18, bold=True)
            row = y + 24
            for name, domain, label, _ in regions:
                if domain == clock:
                    self.swatch(x, row, colour[name], label)
                    row += 23
        row = y + 24 + 2 * 23
        for draw in extras:
            draw(self.margin + 2 * step, row)
            row += 23
        return y + 24 + 5 * 23

    def scale_bar(self, x, y, length):
        pen = pya.QColor(30, 30, 30)
        self.painter.setPen(pya.QPen(pya.QBrush(pen), 2.0))
        self.painter.drawLine(pya.QPointF(x, y), pya.QPointF(x + length * self.scale, y))
        self.painter.drawLine(pya.QPointF(x, y - 4), pya.QPointF(x, y + 4))
        self.painter.drawLine(pya.QPointF(x + length * self.scale, y - 4), pya.QPointF(x + length * self.scale, y + 4))
        self.text(x + length * self.scale + 8, y + 6, "%g um" % length, 17)

    def save(self, path):
        self.painter.end()

        # the 256 commonest colours as a palette, which keeps the file to a third
        counts = collections.Counter()
        for y in range(self.height):
            for x in range(self.width):
                counts[self.image.pixel(x, y)] += 1
        palette = [colour for colour, _ in counts.most_common(256)]
        image = self.image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
        if not image.save(path, "PNG"):
            raise RuntimeError("cannot write " + path)
        print("wrote %s (%d x %d)" % (path, self.width, self.height))


# layout by clock region
macro_brush = pya.QColor(200, 206, 218)
other_logic = pya.QColor(170, 170, 170)
canvas = Canvas(540, 3.2, 12, 210)
canvas.outline()
canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
for kind, region, box in cells:
    if kind == "tap":
        canvas.fill(box, pya.QColor(215, 215, 215))
    elif kind == "logic":
        canvas.fill(box, tint(colour[region], 0.45) if region != "none" else other_logic)
for kind, region, box in cells:
    if kind in ("register", "tree", "gate"):
        canvas.fill(box, colour[region])
canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
canvas.straps()
canvas.macros(macro_brush)
canvas.pins()
bottom = canvas.y(die[1]) + 30
end = canvas.region_legend(bottom, [
    lambda x, y: canvas.swatch(x, y, macro_brush, "macro", width=2.0),
    lambda x, y: canvas.swatch(x, y, other_logic, "other logic"),
    lambda x, y: canvas.scale_bar(x, y - 6, 20),
])
canvas.text(canvas.margin, end + 2, "dark: registers and clock cells", 16)
canvas.text(canvas.margin, end + 22, "light: logic, in the colour of the nearest register it feeds", 16)
canvas.save(layout)


# placement density
bin_size = 5.0
columns = int(math.ceil((core[2] - core[0]) / bin_size))
rows = int(math.ceil((core[3] - core[1]) / bin_size))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def bins_of(box):
    first_column = max(0, int((box[0] - core[0]) // bin_size))
    last_column = min(columns - 1, int((box[2] - core[0]) // bin_size))
    first_row = max(0, int((box[1] - core[1]) // bin_size))
    last_row = min(rows - 1, int((box[3] - core[1]) // bin_size))
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            yield column, row, [core[0] + column * bin_size, core[1] + row * bin_size,
                                min(core[2], core[0] + (column + 1) * bin_size), min(core[3], core[1] + (row + 1) * bin_size)]


free = [[0.0] * rows for _ in range(columns)]
used = [[0.0] * rows for _ in range(columns)]
for column, row, box in bins_of(core):
    free[column][row] = overlap(box, core)
for _, _, macro in macros:
    for column, row, box in bins_of(macro):
        free[column][row] -= overlap(box, macro)
for _, _, cell in cells:
    for column, row, box in bins_of(cell):
        used[column][row] += overlap(box, cell)

viridis = [(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
           (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]


def heat(share):
    position = min(max(share, 0.0), 1.0) * (len(viridis) - 1)
    index = min(int(position), len(viridis) - 2)
    part = position - index
    low, high = viridis[index], viridis[index + 1]
    return pya.QColor(*[int(round(a + (b - a) * part)) for a, b in zip(low, high)])


# bins mostly under a macro are left blank
counted = [(column, row) for column in range(columns) for row in range(rows)
           if free[column][row] > 0.25 * bin_size * bin_size]
shares = {(column, row): used[column][row] / free[column][row] for column, row in counted}
mean = sum(used[c][r] for c, r in counted) / sum(free[c][r] for c, r in counted)
peak = max(shares.values())

canvas = Canvas(540, 3.2, 12, 120, "placement density")
canvas.outline()
canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
for (column, row), share in shares.items():
    box = [core[0] + column * bin_size, core[1] + row * bin_size,
           min(core[2], core[0] + (column + 1) * bin_size), min(core[3], core[1] + (row + 1) * bin_size)]
    canvas.fill(box, heat(share))
canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
canvas.macros(macro_brush)
bottom = canvas.y(die[1]) + 26
bar_left, bar_width = canvas.margin + 4, canvas.width - 2 * canvas.margin - 8
for step in range(200):
    canvas.painter.setPen(pya.Qt.NoPen)
    canvas.painter.setBrush(pya.QBrush(heat(step / 199.0)))
    canvas.painter.drawRect(pya.QRectF(bar_left + bar_width * step / 200.0, bottom, bar_width / 200.0 + 0.6, 18))
for percent in (0, 25, 50, 75, 100):
    x = bar_left + bar_width * percent / 100.0
    canvas.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(30, 30, 30)), 1.0))
    canvas.painter.drawLine(pya.QPointF(x, bottom + 18), pya.QPointF(x, bottom + 24))
    label = "%d%%" % percent
    canvas.text(min(max(x - canvas.text_width(label, 16) / 2, canvas.margin), canvas.width - canvas.margin - canvas.text_width(label, 16)),
                bottom + 42, label, 16)
canvas.text(canvas.margin, bottom + 66, "cell area per %g um bin, fill and decap not counted" % bin_size, 16)
canvas.text(canvas.margin, bottom + 88, "mean %.0f%%, highest bin %.0f%%" % (100 * mean, 100 * peak), 16)
canvas.save(density)
print("density: %d bins, mean %.3f, highest %.3f" % (len(shares), mean, peak))


# clock tree by region
canvas = Canvas(540, 3.2, 12, 240, "clock tree by region")
canvas.outline()
for kind, region, box in cells:
    if kind == "register":
        canvas.fill(box, tint(colour[region], 0.6))
canvas.macros(macro_brush, labels=False)
for region, level, x0, y0, x1, y1 in wires:
    if level == "leaf":
        canvas.line(x0, y0, x1, y1, colour[region], 0.7)
for region, level, x0, y0, x1, y1 in wires:
    if level == "trunk":
        canvas.line(x0, y0, x1, y1, shade(colour[region], 0.25), 1.4)
for kind, region, box in cells:
    if kind in ("tree", "gate"):
        cx, cy = canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2)
        canvas.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(20, 20, 20)), 0.8))
        canvas.painter.setBrush(pya.QBrush(colour[region]))
        canvas.painter.drawRect(pya.QRectF(cx - 2.2, cy - 2.2, 4.4, 4.4))

# the roots and the six gates sit within a few microns, so one mark stands for them
gates = [box for kind, _, box in cells if kind == "gate"]
cx = canvas.x(sum(box[0] + box[2] for box in gates) / (2 * len(gates)))
cy = canvas.y(sum(box[1] + box[3] for box in gates) / (2 * len(gates)))
triangle = pya.QPolygonF([pya.QPointF(cx, cy - 9), pya.QPointF(cx - 8, cy + 5), pya.QPointF(cx + 8, cy + 5)])
canvas.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 255, 255)), 1.5))
canvas.painter.setBrush(pya.QBrush(pya.QColor(20, 20, 20)))
canvas.painter.drawPolygon(triangle)
label = "roots and regional gates"
canvas.text(cx - canvas.text_width(label, 15) / 2, canvas.y(die[1]) + 20, label, 15)

bottom = canvas.y(die[1]) + 52
end = canvas.region_legend(bottom, [
    lambda x, y: canvas.swatch(x, y, pya.QColor(120, 120, 120), "tree cell"),
    lambda x, y: canvas.stroke(x, y, pya.QColor(60, 60, 60), 1.0, "leaf net"),
    lambda x, y: canvas.stroke(x, y, pya.QColor(60, 60, 60), 2.5, "trunk net"),
])
canvas.text(canvas.margin, end + 2, "registers light, buffers, inverters and local gates as squares", 16)
canvas.text(canvas.margin, end + 22, "nets drawn straight from driver to each sink", 16)
canvas.save(clock)
