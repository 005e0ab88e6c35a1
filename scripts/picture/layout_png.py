# ============================================================================
# layout_png.py
# Floorplan and density pictures from a layout summary
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/picture/layout_png.py
#     -rd summary_path=S.json -rd png_path=F.png [-rd density_path=D.png]
#
# The text needs Qt's font database, which KLayout sets up with -z but not
# with -zz, so the script runs with -z on the offscreen Qt platform.

import json
import os
import re
import sys

import pya


def fail(message):
    print("FAIL picture: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
summary_path = globals().get("summary_path")
png_path = globals().get("png_path")
density_path = globals().get("density_path")
if not summary_path or not png_path:
    fail("give -rd summary_path=... -rd png_path=...")
if not os.path.isfile(summary_path):
    fail("missing layout summary " + summary_path)
with open(summary_path) as stream:
    summary = json.load(stream)
for key in ("die", "core", "bin", "srams", "ports", "cell_density"):
    if not summary.get(key):
        fail("no %s in %s" % (key, summary_path))
if "spare_groups" not in summary:
    fail("no spare_groups in %s, which an older layout_summary.py wrote" % summary_path)

die = summary["die"]
core = summary["core"]
die_width = die[2] - die[0]
die_height = die[3] - die[1]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Every signal port must match a group, so that a new port cannot go unmarked.
#             class      label                pattern
GROUPS = [
    ("clock",  "clocks",            r"clk_\w+$"),
    ("reset",  "resets",            r"rst_\w+_n$"),
    ("stream", "if_*",              r"if_\w+(\[\d+\])?$"),
    ("stream", "vid_*",             r"vid_\w+(\[\d+\])?$"),
    ("host",   "s_axil_*",          r"s_axil_\w+(\[\d+\])?$"),
    ("host",   "irq",               r"irq$"),
    ("scan",   "scan_*, test_mode", r"(scan_\w+|test_mode)(\[\d+\])?$"),
]

#               pin       text      legend
CLASSES = {
    "clock":  ("#d62728", "#b01a1b", "clock"),
    "reset":  ("#e07b00", "#a85c00", "reset"),
    "stream": ("#1f6fc0", "#1a5aa0", "data stream"),
    "host":   ("#8a3ffc", "#6b2fc4", "host port"),
    "scan":   ("#1e9e3a", "#17802f", "scan"),
}

CLUSTER_GAP = 60.0
LABEL_CHARS = 28


def port_edge(box):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return None


def folded_names(names):
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        parts.append(base if bits[0] is None else "%s[%d:%d]" % (base, max(bits), min(bits)))
    return parts


for port in summary["ports"]:
    port["edge"] = port_edge(port["box"])
    if port["edge"] is None:
        fail("port %s lies on no die edge" % port["name"])
    port["group"] = next((group for group in GROUPS if re.match(group[2], port["name"])), None)
    if port["group"] is None:
        fail("port %s matches no port group" % port["name"])
    x0, y0, x1, y1 = port["box"]
    port["position"] = (y0 + y1) / 2 if port["edge"] in ("west", "east") else (x0 + x1) / 2

# One label for each group on an edge, with a leader to each cluster of its pins
labels = []
for edge in ("west", "east", "north", "south"):
    for group in GROUPS:
        members = sorted((port for port in summary["ports"] if port["edge"] == edge and port["group"] is group),
                         key=lambda port: port["position"])
        if not members:
            continue
        clusters = [[members[0]]]
        for port in members[1:]:
            if port["position"] - clusters[-1][-1]["position"] > CLUSTER_GAP:
                clusters.append([])
            clusters[-1].append(port)
        parts = folded_names([port["name"] for port in members])
        text = ", ".join(parts)
        if len(parts) > 3 or len(text) > LABEL_CHARS:
            text = "%s (%d pins)" % (group[1], len(members))
        labels.append({"edge": edge, "kind": group[0], "text": text, "ports": members,
                       "spans": [(cluster[0]["position"], cluster[-1]["position"]) for cluster in clusters]})

# ----------------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------------
FONT = "DejaVu Sans"
SRAM_FILL = "#fbefc9"
SRAM_EDGE = "#a07a1e"
SRAM_PINS = "#8c6410"
CELL_TONE = "#5d7ba6"
WIRE_TONE = "#6e6e6e"
INK = "#262626"
GREY_INK = "#555555"
#                  outline    hollow fill
SPARE_CLOCKS = {
    "core":    ("#1c2a33", "#ffffff"),
    "control": ("#00897b", "#bfe8e2"),
}


def colour(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


def pen(ink, width):
    line = pya.QPen(colour(ink))
    line.setWidthF(width)
    return line


def font(size, bold=False):
    face = pya.QFont(FONT)
    face.setPixelSize(size)
    face.setBold(bold)
    return face


# Qt would silently draw in another font, which changes every text width
if pya.QFontInfo(font(12)).family() != FONT:
    fail("font %s is missing (Debian package fonts-dejavu-core)" % FONT)


def text_size(text, face):
    metrics = pya.QFontMetricsF(face)
    return metrics.horizontalAdvance(text), metrics.capHeight()


def draw_text(painter, text, face, ink, x, y, align="left", valign="center"):
    # Places the text by its cap height, which keeps rows of labels even
    width, height = text_size(text, face)
    x -= {"left": 0.0, "center": width / 2, "right": width}[align]
    y += {"top": height, "center": height / 2, "bottom": 0.0}[valign]
    painter.setFont(face)
    painter.setPen(colour(ink))
    painter.drawText(pya.QPointF(x, y), text)
    return width


class Panel:
    def __init__(self, left, top, width):
        self.left, self.top = left, top
        self.scale = width / die_width
        self.width, self.height = width, die_height * self.scale

    def x(self, value):
        return self.left + (value - die[0]) * self.scale

    def y(self, value):
        return self.top + (die[3] - value) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale,
                          (box[3] - box[1]) * self.scale)


def start(width, height):
    image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
    image.fill(colour("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    painter.setRenderHint(pya.QPainter.SmoothPixmapTransform, True)
    return image, painter


def finish(image, painter, path, description):
    painter.end()
    image.setText("Description", description)
    image.setText("Software", "generated by scripts/picture/layout_png.py from " + summary["database"])
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    if not image.save(path, "PNG"):
        fail("cannot write " + path)
    print("PICTURE %s: %d x %d px" % (path, image.width(), image.height()))


def density(painter, panel, grid, tone, full, strength=1.0):
    # Bins become pixels of a small image, which Qt stretches smoothly over the die
    rows, columns = len(grid), len(grid[0])
    tile = pya.QImage(columns, rows, pya.QImage.Format_ARGB32)
    tile.fill(colour("#ffffff", 0))
    base = colour(tone)
    for row, values in enumerate(grid):
        for column, value in enumerate(values):
            if value > 0.0:
                base.setAlpha(int(round(255 * strength * min(1.0, value / full))))
                tile.setPixelColor(column, rows - 1 - row, base)
    size = summary["bin"] * panel.scale
    painter.drawImage(pya.QRectF(panel.x(die[0]), panel.y(die[1]) - rows * size, columns * size, rows * size),
                      tile)


def gradient(painter, x, y, width, height, tone, strength=1.0):
    fill = pya.QLinearGradient(x, 0, x + width, 0)
    fill.setColorAt(0.0, colour(tone, 0))
    fill.setColorAt(1.0, colour(tone, int(round(255 * strength))))
    painter.setPen(pen("#9a9a9a", 1))
    painter.setBrush(pya.QBrush(fill))
    painter.drawRect(pya.QRectF(x, y - height / 2, width, height))


def outlines(painter, panel, line_width):
    painter.setBrush(pya.QBrush())
    dashed = pen("#7f7f7f", 1)
    dashed.setStyle(pya.Qt.DashLine)
    painter.setPen(dashed)
    painter.drawRect(panel.rect(core))
    painter.setPen(pen("#202020", line_width))
    painter.drawRect(panel.rect(die))


def srams(painter, panel, band):
    painter.setPen(pen(SRAM_EDGE, 1.2))
    painter.setBrush(pya.QBrush(colour(SRAM_FILL)))
    for sram in summary["srams"]:
        painter.drawRect(panel.rect(sram["box"]))
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(SRAM_PINS)))
    for sram in summary["srams"]:
        box, pins = sram["box"], sram["pins"]
        edge = pins[1] - box[1] < box[3] - pins[3]
        y = panel.y(box[1]) - band if edge else panel.y(box[3])
        painter.drawRect(pya.QRectF(panel.x(pins[0]), y, (pins[2] - pins[0]) * panel.scale, band))


def spare_mark(painter, rect, clock, sram_edge):
    outline, fill = SPARE_CLOCKS[clock]
    painter.setPen(pen(outline, 2 if clock == "control" else 1.5))
    painter.setBrush(pya.QBrush(colour(outline if sram_edge else fill)))
    painter.drawRect(rect)


# ----------------------------------------------------------------------------
# Floorplan picture
# ----------------------------------------------------------------------------
WIDTH = 1600
SIDE = 200
TOP = 72
BOTTOM = 124
TICK = 10
GAP = 34
LABEL = 16
LIGHT = 0.6
BAND = 5
ROW = 26
MARK_WIDTH = 12
MARK_HEIGHT = 8

groups = summary["spare_groups"]
legend_rows = 2 if groups else 1
panel = Panel(SIDE, TOP, WIDTH - 2 * SIDE)
image_height = int(round(TOP + panel.height + BOTTOM + ROW * (legend_rows - 1)))
image, painter = start(WIDTH, image_height)

density(painter, panel, summary["cell_density"], CELL_TONE, 1.0, LIGHT)
outlines(painter, panel, 2)
srams(painter, panel, BAND)

# Spare groups
# A group is a few um tall, so its mark is widened to a readable size about
# the middle of its bounding box.
for group in groups:
    x0, y0, x1, y1 = group["box"]
    width = max((x1 - x0) * panel.scale, MARK_WIDTH)
    height = max((y1 - y0) * panel.scale, MARK_HEIGHT)
    rect = pya.QRectF(panel.x((x0 + x1) / 2) - width / 2, panel.y((y0 + y1) / 2) - height / 2, width, height)
    spare_mark(painter, rect, group["clock"], group["sram_edge"])

# SRAM names, in the largest arrangement that fits each outline
def sram_label(sram):
    box = sram["box"]
    centre_x, centre_y = panel.x((box[0] + box[2]) / 2), panel.y((box[1] + box[3]) / 2)
    room_x = (box[2] - box[0]) * panel.scale - 14
    room_y = (box[3] - box[1]) * panel.scale - 2 * BAND - 10
    parts = sram["name"].split(".")
    short = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
    detail = "%s %s" % (re.sub(r"^RM_IHPSG13_|_c2_bm_bist$", "", sram["master"]), sram["orient"])
    for big, small in ((20, 12), (18, 11), (16, 10)):
        name_face, small_face = font(big, True), font(small)
        for rows in ([(short, name_face, INK), (sram["name"], small_face, GREY_INK), (detail, small_face, GREY_INK)],
                     [(short, name_face, INK), (sram["name"] + ", " + detail, small_face, GREY_INK)]):
            sizes = [text_size(text, face) for text, face, _ in rows]
            stack = sum(height for _, height in sizes) + 9 * (len(rows) - 1)
            if stack <= room_y and max(width for width, _ in sizes) <= room_x:
                y = centre_y - stack / 2
                for (text, face, ink), (_, height) in zip(rows, sizes):
                    draw_text(painter, text, face, ink, centre_x, y, "center", "top")
                    y += height + 9
                return

    # A flat outline takes everything on one line
    for big, small in ((20, 12), (18, 11), (16, 10)):
        name_face, small_face = font(big, True), font(small)
        rest = sram["name"] + ", " + detail
        width = text_size(short, name_face)[0] + 10 + text_size(rest, small_face)[0]
        if text_size(short, name_face)[1] <= room_y + 10 and width <= room_x:
            left = centre_x - width / 2
            left += draw_text(painter, short, name_face, INK, left, centre_y) + 10
            draw_text(painter, rest, small_face, GREY_INK, left, centre_y)
            return
    fail("the name of %s does not fit its outline" % sram["name"])


for sram in summary["srams"]:
    sram_label(sram)

# Pin ticks outside the die, one line a pin
for port in summary["ports"]:
    painter.setPen(pen(CLASSES[port["group"][0]][0], 1.2))
    if port["edge"] in ("west", "east"):
        y = panel.y(port["position"])
        x = panel.x(die[0]) if port["edge"] == "west" else panel.x(die[2])
        step = -TICK if port["edge"] == "west" else TICK
        painter.drawLine(pya.QPointF(x, y), pya.QPointF(x + step, y))
    else:
        x = panel.x(port["position"])
        y = panel.y(die[3]) if port["edge"] == "north" else panel.y(die[1])
        step = -TICK if port["edge"] == "north" else TICK
        painter.drawLine(pya.QPointF(x, y), pya.QPointF(x, y + step))


def spread(items, low, high, spacing):
    # Moves label centres apart along their edge, in order, within [low, high]
    items.sort(key=lambda item: item["want"])
    for item in items:
        item["at"] = item["want"]
    for _ in range(200):
        moved = False
        for first, second in zip(items, items[1:]):
            overlap = (first["size"] + second["size"]) / 2 + spacing - (second["at"] - first["at"])
            if overlap > 0.01:
                first["at"] -= overlap / 2
                second["at"] += overlap / 2
                moved = True
        for item in items:
            item["at"] = min(max(item["at"], low + item["size"] / 2), high - item["size"] / 2)
        if not moved:
            return
    fail("the pin labels of one edge do not fit beside each other")


label_face = font(LABEL, True)
for edge in ("west", "east", "north", "south"):
    items = [label for label in labels if label["edge"] == edge]
    for item in items:
        label_width, cap = text_size(item["text"], label_face)
        spans = [(panel.y(low) + panel.y(high)) / 2 if edge in ("west", "east") else
                 (panel.x(low) + panel.x(high)) / 2 for low, high in item["spans"]]
        item["anchors"] = spans
        item["want"] = sum(spans) / len(spans)
        item["size"] = cap + 10 if edge in ("west", "east") else label_width
    if edge in ("west", "east"):
        spread(items, panel.y(die[3]), panel.y(die[1]), 8)
    else:
        spread(items, 8, WIDTH - 8, 18)

    for item in items:
        ink = CLASSES[item["kind"]][1]
        painter.setPen(pen("#8a8a8a", 1))
        for anchor in item["anchors"]:
            if edge == "west":
                x = panel.x(die[0])
                painter.drawLine(pya.QPointF(x - TICK, anchor), pya.QPointF(x - GAP + 6, item["at"]))
            elif edge == "east":
                x = panel.x(die[2])
                painter.drawLine(pya.QPointF(x + TICK, anchor), pya.QPointF(x + GAP - 6, item["at"]))
            elif edge == "north":
                y = panel.y(die[3])
                painter.drawLine(pya.QPointF(anchor, y - TICK), pya.QPointF(item["at"], y - GAP + 6))
            else:
                y = panel.y(die[1])
                painter.drawLine(pya.QPointF(anchor, y + TICK), pya.QPointF(item["at"], y + GAP - 6))
        if edge == "west":
            draw_text(painter, item["text"], label_face, ink, panel.x(die[0]) - GAP, item["at"], "right")
        elif edge == "east":
            draw_text(painter, item["text"], label_face, ink, panel.x(die[2]) + GAP, item["at"], "left")
        elif edge == "north":
            draw_text(painter, item["text"], label_face, ink, item["at"], panel.y(die[3]) - GAP, "center", "bottom")
        else:
            draw_text(painter, item["text"], label_face, ink, item["at"], panel.y(die[1]) + GAP, "center", "top")

# Legend
legend_face = font(14)
x = SIDE
y = image_height - 52 - ROW * (legend_rows - 1)
swatch = 14


def legend_swatch(x, fill, text):
    painter.setPen(pen(SRAM_EDGE if fill == SRAM_FILL else fill, 1))
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(pya.QRectF(x, y - swatch / 2, swatch, swatch))
    return x + swatch + 6 + draw_text(painter, text, legend_face, INK, x + swatch + 6, y) + 24


x = legend_swatch(x, SRAM_FILL, "SRAM")
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(colour(SRAM_PINS)))
painter.drawRect(pya.QRectF(x, y - 2.5, 28, 5))
x += 34 + draw_text(painter, "SRAM signal-pin edge", legend_face, INK, x + 34, y) + 24
gradient(painter, x, y, 60, swatch, CELL_TONE, LIGHT)
x += 66 + draw_text(painter, "standard-cell density, 0 to 100%", legend_face, INK, x + 66, y) + 24
x += draw_text(painter, "pins:", legend_face, INK, x, y) + 8
for kind in ("clock", "reset", "stream", "host", "scan"):
    x = legend_swatch(x, CLASSES[kind][0], CLASSES[kind][2])

control_count = sum(group["clock"] == "control" for group in groups)
edge_count = sum(group["sram_edge"] for group in groups)
if groups:
    y += ROW
    x = SIDE + draw_text(painter, "spare-cell groups:", legend_face, INK, SIDE, y) + 12
    for clock, sram_edge, text in (("core", False, "flops on the core clock (%d)" % (len(groups) - control_count)),
                                   ("control", False, "flops on the control clock (%d)" % control_count),
                                   ("core", True, "with SRAM-edge delay cells dly2 to dly5 (%d)" % edge_count)):
        spare_mark(painter, pya.QRectF(x, y - MARK_HEIGHT / 2, 2 * MARK_WIDTH, MARK_HEIGHT), clock, sram_edge)
        x += 2 * MARK_WIDTH + 6 + draw_text(painter, text, legend_face, INK, x + 2 * MARK_WIDTH + 6, y) + 24

caption = "%s: die %.2f x %.2f um, core %.2f x %.2f um (dashed), %d SRAMs, %d signal ports" \
          % (summary["design"], die_width, die_height, core[2] - core[0], core[3] - core[1],
             len(summary["srams"]), len(summary["ports"]))
if groups:
    caption += ", %d spare-cell groups of %s cells" % (len(groups), format(summary["spare_cells"], ","))
draw_text(painter, caption, legend_face, GREY_INK, SIDE, y + 28)

description = "Floorplan of %s: SRAMs, pin groups by edge and standard-cell density" % summary["design"]
if groups:
    description = ("Floorplan of %s: SRAMs, pin groups by edge, standard-cell density and %d spare-cell groups "
                   "(%d with flops on the control clock, %d with SRAM-edge delay cells)"
                   % (summary["design"], len(groups), control_count, edge_count))
finish(image, painter, png_path, description)

# ----------------------------------------------------------------------------
# Placement and routing density picture
# ----------------------------------------------------------------------------
if density_path:
    if not summary.get("wire_length") or not summary.get("wire_layers"):
        fail("no signal routing in %s for the density picture" % summary["database"])
    MARGIN = 24
    SPLIT = 40
    HEADER = 40
    FOOTER = 56
    width = (WIDTH - 2 * MARGIN - SPLIT) / 2
    panels = [Panel(MARGIN, HEADER, width), Panel(MARGIN + width + SPLIT, HEADER, width)]
    image_height = int(round(HEADER + panels[0].height + FOOTER))
    image, painter = start(WIDTH, image_height)
    wire_full = max(max(row) for row in summary["wire_density"])
    layers = summary["wire_layers"]
    titles = ["Placement: standard cells, fill excluded",
              "Routing: signal wires on %s to %s" % (layers[0], layers[-1])]
    grids = [(summary["cell_density"], CELL_TONE, 1.0, "0 to 100% of area"),
             (summary["wire_density"], WIRE_TONE, wire_full, "0 to %.1f um of wire per um2" % wire_full)]
    for panel, title, (grid, tone, full, scale_text) in zip(panels, titles, grids):
        draw_text(painter, title, font(16, True), INK, panel.left, HEADER / 2)
        painter.setPen(pen(SRAM_EDGE, 1))
        painter.setBrush(pya.QBrush(colour(SRAM_FILL)))
        for sram in summary["srams"]:
            painter.drawRect(panel.rect(sram["box"]))
        density(painter, panel, grid, tone, full)
        outlines(painter, panel, 1.5)
        y = panel.top + panel.height + FOOTER / 2
        gradient(painter, panel.left, y, 60, 14, tone)
        draw_text(painter, scale_text, font(14), INK, panel.left + 66, y)
    finish(image, painter, density_path, "Placement and routing density of %s" % summary["design"])
