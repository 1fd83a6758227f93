# Pictures of the release 1.4 ECO: its spare clusters, the spares in use and its new wires (klayout -z)
import csv
import math
import os
import re
import sys
import time
import traceback

import pya

WIDTH = 1600
PANEL_WIDTH = 640
FONT = "DejaVu Sans"
FILL = re.compile(r"sg13g2_(fill|decap)")
TURNED = {"E", "W", "FE", "FW"}

BACKGROUND = (10, 10, 14)
CELL = (58, 66, 96)
MACRO = (40, 40, 46)
SPARE_IDLE = (120, 98, 30)
SPARE_USED = (255, 214, 0)
REWIRED = (245, 245, 245)
TEXT = (235, 235, 235)
DIM_TEXT = (170, 170, 170)
LAYER_COLOURS = {
    "Metal1": (80, 150, 255),
    "Metal2": (255, 80, 80),
    "Metal3": (80, 220, 100),
    "Metal4": (0, 215, 230),
    "Metal5": (230, 90, 255),
    "TopMetal1": (255, 150, 40),
    "TopMetal2": (200, 200, 200),
}


def fail(message):
    print(f"ECO2 PICTURE FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def colour(rgb, alpha=255):
    return pya.QColor(rgb[0], rgb[1], rgb[2], alpha)


def pen(rgb, width=1.0, alpha=255):
    result = pya.QPen(colour(rgb, alpha))
    result.setWidthF(width)
    return result


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


# Inputs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, keyword, path):
    start = re.search(r"^%s\s+\d+\s*;" % keyword, text, re.M)
    end = re.search(r"^END %s" % keyword, text, re.M)
    if start is None or end is None:
        fail(f"{path}: no {keyword} section")
    return text[start.end():end.start()]


def read_def(path, with_cells):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    if with_cells:
        pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
        for match in re.finditer(pattern, section(text, "COMPONENTS", path)):
            name, master, x, y, orientation = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
    wires = {}
    for statement in section(text, "NETS", path).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        wires[tokens[1].replace("\\", "")] = read_wires(tokens)
    return scale, cells, wires


def read_wires(tokens):
    """Wire segments of a net's routing as (layer, x0, y0, x1, y1) in DEF units."""
    segments = set()
    index = 0
    while index + 1 < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")):
        index += 1
    index += 2
    layer, point = None, None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif layer is None:
            layer = token
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 6
        elif token == "VIRTUAL":
            point = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token == "(":
            end = tokens.index(")", index)
            x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if point is not None and (x, y) != point:
                segments.add((layer,) + min(point, (x, y)) + max(point, (x, y)))
            point = (x, y)
            index = end + 1
        else:
            index += 1
    return segments


def read_spare_list(path):
    lines = [line for line in open(path) if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "use" not in rows[0]:
        fail(f"{path} has no column use (make it with --spares-used)")
    used = [row for row in rows if row["use"].strip()]
    if not used:
        fail(f"{path} lists no spare in use")
    return rows, used


def read_rewired(path, spares):
    """Cells of release 1.3 that the change list connects a pin of, with their pins."""
    rewired = {}
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if row[:1] == ["connect"] and row[1] not in spares:
                rewired.setdefault(row[1].replace("\\", ""), []).append(row[2])
    if not rewired:
        fail(f"{path} connects no pin of a cell other than a spare")
    return rewired


# Geometry
def box(cells, sizes, name):
    master, x, y, orientation = cells[name]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def bounds(boxes, margin=0.0):
    return (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
            max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)


def centre(area):
    return (area[0] + area[2]) / 2, (area[1] + area[3]) / 2


def groups_of(points, reach):
    """Single-linkage groups of named points, each a list of names."""
    names = list(points)
    group = {name: index for index, name in enumerate(names)}
    for first in names:
        for second in names:
            if math.dist(points[first], points[second]) <= reach and group[first] != group[second]:
                old = group[second]
                for name in names:
                    if group[name] == old:
                        group[name] = group[first]
    result = {}
    for name in names:
        result.setdefault(group[name], []).append(name)
    return list(result.values())


class Map:
    """A world area in um drawn into a pixel rectangle, y up."""

    def __init__(self, area, left, top, width):
        self.area = area
        self.scale = width / (area[2] - area[0])
        self.left, self.top = left, top
        self.width = width
        self.height = int(round((area[3] - area[1]) * self.scale))

    def point(self, x, y):
        return (self.left + (x - self.area[0]) * self.scale,
                self.top + (self.area[3] - y) * self.scale)

    def rect(self, b):
        x0, y0 = self.point(b[0], b[3])
        x1, y1 = self.point(b[2], b[1])
        return pya.QRectF(x0, y0, max(x1 - x0, 1.0), max(y1 - y0, 1.0))

    def frame(self):
        return pya.QRectF(self.left, self.top, self.width, self.height)

    def holds(self, b):
        return b[2] >= self.area[0] and b[0] <= self.area[2] and b[3] >= self.area[1] and b[1] <= self.area[3]


# Drawing
def draw_layout(painter, view, design, wire_width, least):
    painter.save()
    painter.setClipRect(view.frame())
    painter.fillRect(view.frame(), colour(BACKGROUND))

    # Cells, then spares and rewired cells on top, at least a few pixels wide
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(CELL, 1.0))
    for name in design["ordinary"]:
        b = design["boxes"][name]
        if not view.holds(b):
            continue
        if b[2] - b[0] > 50:
            painter.fillRect(view.rect(b), colour(MACRO))
        painter.drawRect(view.rect(b))
    for names, fill, edge in ((design["idle"], SPARE_IDLE, SPARE_IDLE),
                              (design["used"], SPARE_USED, BACKGROUND),
                              (design["rewired"], REWIRED, BACKGROUND)):
        painter.setPen(pen(edge, 1.0))
        painter.setBrush(pya.QBrush(colour(fill)))
        for name in names:
            b = design["boxes"][name]
            if view.holds(b):
                x0, y0 = view.point(b[0], b[3])
                x1, y1 = view.point(b[2], b[1])
                wide = max(0.0, least - (x1 - x0)) / 2
                tall = max(0.0, least - (y1 - y0)) / 2
                painter.drawRect(pya.QRectF(x0 - wide, y0 - tall, x1 - x0 + 2 * wide, y1 - y0 + 2 * tall))

    # New wires, lower layers first
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    scale = design["scale"]
    for layer in design["layers"]:
        stroke = pen(LAYER_COLOURS.get(layer, TEXT), wire_width, 215)
        stroke.setCapStyle(pya.Qt.SquareCap)
        painter.setPen(stroke)
        for x0, y0, x1, y1 in design["wires"][layer]:
            start = view.point(x0 / scale, y0 / scale)
            end = view.point(x1 / scale, y1 / scale)
            painter.drawLine(pya.QPointF(*start), pya.QPointF(*end))
    painter.restore()
    painter.setPen(pen(DIM_TEXT, 1.0))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(view.frame())


def text_width(size, bold, text):
    return pya.QFontMetrics(font(size, bold)).horizontalAdvance(text)


class Label:
    """A box of text lines, each a list of (text, colour, bold) parts, with a leader to a point."""

    SIZE = 14
    PAD = 5

    def __init__(self, lines, edge):
        self.lines, self.edge = lines, edge
        self.world = self.target = None
        self.line_height = pya.QFontMetrics(font(self.SIZE)).height()
        self.width = max(sum(text_width(self.SIZE, bold, text) for text, _, bold in line)
                         for line in lines) + 2 * self.PAD
        self.height = self.line_height * len(lines) + 2 * self.PAD
        self.x = self.y = 0.0

    def anchor(self):
        """Point of the box's border nearest the target."""
        x = min(max(self.target[0], self.x), self.x + self.width)
        y = min(max(self.target[1], self.y), self.y + self.height)
        return x, y

    def draw(self, painter):
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setPen(pen(BACKGROUND, 4.0))
        painter.drawLine(pya.QPointF(*self.anchor()), pya.QPointF(*self.target))
        painter.setPen(pen(self.edge, 1.8))
        painter.drawLine(pya.QPointF(*self.anchor()), pya.QPointF(*self.target))
        painter.setPen(pen(BACKGROUND, 1.5))
        painter.setBrush(pya.QBrush(colour(self.edge)))
        painter.drawEllipse(pya.QPointF(*self.target), 4.0, 4.0)
        painter.setPen(pen(self.edge, 1.2))
        painter.setBrush(pya.QBrush(colour((24, 24, 30), 235)))
        painter.drawRect(pya.QRectF(self.x, self.y, self.width, self.height))
        ascent = pya.QFontMetrics(font(self.SIZE)).ascent()
        for number, line in enumerate(self.lines):
            x = self.x + self.PAD
            y = self.y + self.PAD + number * self.line_height + ascent
            for text, rgb, bold in line:
                painter.setFont(font(self.SIZE, bold))
                painter.setPen(pen(rgb))
                painter.drawText(pya.QPointF(x, y), text)
                x += text_width(self.SIZE, bold, text)


def spread(labels, key, size, low, high, gap):
    """Moves labels along one axis as little as needed to keep them apart, between low and high."""
    labels.sort(key=lambda label: getattr(label, key))
    previous = low
    for label in labels:
        place = max(getattr(label, key), previous)
        setattr(label, key, place)
        previous = place + getattr(label, size) + gap
    following = high
    for label in reversed(labels):
        place = min(getattr(label, key), following - getattr(label, size))
        setattr(label, key, max(place, low))
        following = getattr(label, key) - gap


def short(row, prefix):
    cluster = row["cluster"][len(prefix):]
    index = row["instance"][len(row["cluster"]) + 1:].split("_")[0]
    return f"{cluster}_{index} {row['cell'].replace('sg13g2_', '')}"


def title_height(lines):
    height = 8
    for number in range(len(lines)):
        height += pya.QFontMetrics(font(17 if number == 0 else 14)).height() + 2
    return height + 6


def draw_title(painter, lines):
    y = 8
    for number, text in enumerate(lines):
        size = 17 if number == 0 else 14
        painter.setFont(font(size, number == 0))
        painter.setPen(pen(TEXT if number == 0 else DIM_TEXT))
        painter.drawText(pya.QPointF(12, y + pya.QFontMetrics(font(size)).ascent()), text)
        y += pya.QFontMetrics(font(size)).height() + 2


def legend_rows(design):
    """Legend entries as rows that fit the width, each entry (x, text, colour, kind)."""
    entries = [("spare in use", SPARE_USED, "box"), ("spare unused", SPARE_IDLE, "box"),
               ("release 1.3 cell with a pin rewired", REWIRED, "box"), ("other cell", CELL, "outline")]
    entries += [(f"new {layer} ({design['lengths'][layer]:.0f} um)", LAYER_COLOURS.get(layer, TEXT), "line")
                for layer in design["layers"]]
    metrics = pya.QFontMetrics(font(14))
    rows, x = [[]], 12
    for text, rgb, kind in entries:
        width = 28 + metrics.horizontalAdvance(text) + 22
        if x + width > WIDTH and rows[-1]:
            rows.append([])
            x = 12
        rows[-1].append((x, text, rgb, kind))
        x += width
    return rows


def legend_height(design):
    return len(legend_rows(design)) * (pya.QFontMetrics(font(14)).height() + 6) + 14


def draw_legend(painter, design, top):
    metrics = pya.QFontMetrics(font(14))
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setFont(font(14))
    y = top + 8
    for row in legend_rows(design):
        middle = y + metrics.height() / 2
        for x, text, rgb, kind in row:
            if kind == "line":
                painter.fillRect(pya.QRectF(x, middle - 2, 22, 4), colour(rgb))
            elif kind == "box":
                painter.fillRect(pya.QRectF(x + 4, middle - 6, 14, 12), colour(rgb))
            else:
                painter.setPen(pen(rgb, 1.0))
                painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
                painter.drawRect(pya.QRectF(x + 4, middle - 6, 14, 12))
            painter.setPen(pen(TEXT))
            painter.drawText(pya.QPointF(x + 28, y + metrics.ascent()), text)
        y += metrics.height() + 6


def new_image(width, height):
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(colour(BACKGROUND))
    return image


def save(image, path):
    if not image.save(path, "PNG"):
        fail(f"cannot write {path}")
    print(f"wrote {path} ({image.width()} x {image.height()})")


def cell_line(row, prefix):
    return [(short(row, prefix) + "  ", SPARE_USED, True), (row["use"], TEXT, False)]


def rewired_line(name, design):
    master = design["cells"][name][0].replace("sg13g2_", "")
    pins = ", ".join(sorted(set(design["rewired_pins"][name])))
    return [(f"{name}  ", REWIRED, True), (f"{master}, pin {pins}", TEXT, False)]


def place_targets(labels, view):
    for label in labels:
        label.target = view.point(*label.world)


# Whole region: one label box per cluster, in bands above and below
def overview(design, path, title):
    boxes = design["boxes"]
    members = [boxes[name] for name in design["cluster_cells"] + design["rewired"]]
    area = bounds(members, 40.0)

    clusters = {}
    for row in design["used_rows"]:
        clusters.setdefault(row["cluster"], []).append(row)
    labels = []
    for cluster, rows in clusters.items():
        header = [(f"{cluster} ", TEXT, True), (f"({rows[0]['unit']})", DIM_TEXT, False)]
        label = Label([header] + [cell_line(row, design["prefix"]) for row in rows], SPARE_USED)
        label.world = centre(bounds([boxes[row["instance"]] for row in rows]))
        labels.append(label)

    # Each label goes to the band nearer its cluster, and a band that is too full
    # gives up the labels whose clusters lie nearest the middle
    middle = centre(area)[1]
    above = [label for label in labels if label.world[1] >= middle]
    below = [label for label in labels if label.world[1] < middle]
    for full, other in ((above, below), (below, above)):
        while sum(label.width + 12 for label in full) > WIDTH - 20 and len(full) > 1:
            label = min(full, key=lambda label: abs(label.world[1] - middle))
            full.remove(label)
            other.append(label)
    map_top = title_height(title) + max((label.height for label in above), default=0) + 30
    view = Map(area, 10, map_top, WIDTH - 20)
    legend_top = map_top + view.height + max((label.height for label in below), default=0) + 30

    image = new_image(WIDTH, int(legend_top + legend_height(design)))
    painter = pya.QPainter(image)
    draw_title(painter, title)
    draw_layout(painter, view, design, 2.0, 5.0)
    place_targets(labels, view)
    for band in (above, below):
        for label in band:
            label.x = label.target[0] - label.width / 2
        spread(band, "x", "width", 10, WIDTH - 10, 12)
    for label in above:
        label.y = map_top - 20 - label.height
    for label in below:
        label.y = map_top + view.height + 20
    for label in labels:
        label.draw(painter)
    draw_legend(painter, design, legend_top)
    painter.end()
    save(image, path)


def crosses(first, second):
    """Whether two segments, each ((x0, y0), (x1, y1)), cross."""
    def side(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    (a, b), (c, d) = first, second
    return side(a, b, c) * side(a, b, d) < 0 and side(c, d, a) * side(c, d, b) < 0


def meets(segment, rect):
    """Whether a segment enters a rectangle (x0, y0, x1, y1)."""
    (ax, ay), (bx, by) = segment
    for step in range(21):
        x, y = ax + (bx - ax) * step / 20, ay + (by - ay) * step / 20
        if rect[0] < x < rect[2] and rect[1] < y < rect[3]:
            return True
    return False


def overlap(first, second, gap):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap
            and first[1] < second[3] + gap and second[1] < first[3] + gap)


def place_in_map(labels, view, obstacles):
    """Puts each label near its target inside the map, clear of the other labels,
    their leaders and the obstacles, on the side away from its neighbours. A few
    orders of placing are tried, and the one with the fewest crossings is kept."""
    frame = (view.left + 4, view.top + 4, view.left + view.width - 4, view.top + view.height - 4)
    for label in labels:
        near = [other.target for other in labels if math.dist(other.target, label.target) < 150]
        label.middle = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    def arrange(order):
        boxes, leaders, total, places = [], [], 0.0, {}
        for label in order:
            best = best_place(label, frame, boxes, leaders, obstacles)
            if best is None:
                return None
            total += best[0]
            label.x, label.y = best[1], best[2]
            places[id(label)] = (label.x, label.y)
            boxes.append((label.x, label.y, label.x + label.width, label.y + label.height))
            leaders.append((label.anchor(), label.target))
        return total, places

    orders = [lambda label: math.dist(label.target, label.middle), lambda label: label.target[0],
              lambda label: -label.target[0], lambda label: label.target[1], lambda label: -label.target[1]]
    results = [result for result in (arrange(sorted(labels, key=order)) for order in orders) if result]
    if not results:
        fail(f"no room for the labels of {len(labels)} cells")
    _, places = min(results, key=lambda result: result[0])
    for label in labels:
        label.x, label.y = places[id(label)]


def best_place(label, frame, boxes, leaders, obstacles):
    tx, ty = label.target
    away = math.atan2(ty - label.middle[1], tx - label.middle[0])
    best = None
    for distance in range(30, 700, 10):
        for step in range(24):
            angle = step * math.pi / 12
            cx, cy = tx + distance * math.cos(angle), ty + distance * math.sin(angle)
            x = cx if math.cos(angle) > 0.3 else cx - label.width if math.cos(angle) < -0.3 else cx - label.width / 2
            y = cy if math.sin(angle) > 0.3 else cy - label.height if math.sin(angle) < -0.3 else cy - label.height / 2
            rect = (x, y, x + label.width, y + label.height)
            if rect[0] < frame[0] or rect[1] < frame[1] or rect[2] > frame[2] or rect[3] > frame[3]:
                continue
            if any(overlap(rect, other, 4) for other in boxes + obstacles):
                continue
            if any(meets(other, rect) for other in leaders):
                continue
            label.x, label.y = x, y
            leader = (label.anchor(), label.target)
            score = (distance * (1.4 - 0.4 * math.cos(angle - away))
                     + 300 * sum(crosses(leader, other) for other in leaders)
                     + 2000 * sum(meets(leader, other) for other in boxes))
            if best is None or score < best[0]:
                best = (score, x, y)
    return best


def screen_box(view, b):
    return view.point(b[0], b[3]) + view.point(b[2], b[1])


def crowded(centres, scale):
    """Whether two of the points lie too close at this scale for a label each."""
    return any(math.dist(first, second) * scale < 30 for number, first in enumerate(centres)
               for second in centres[number + 1:])


# One end of the ECO: the end with a label per cell, and at its right a
# magnified panel of each cluster whose spares in use lie too close for that
def close_view(design, group, path, title):
    boxes = design["boxes"]
    rows = [row for row in design["used_rows"] if row["instance"] in group]
    rewired = [name for name in group if name in design["rewired"]]
    clusters = sorted({row["cluster"] for row in rows})
    extent = {cluster: bounds([boxes[name] for name in design["cluster_cells"]
                               if design["cluster_of"][name] == cluster]) for cluster in clusters}
    area = bounds(list(extent.values()) + [boxes[name] for name in rewired], 30.0)

    # At least 150 um wide and half as tall, for the wires around a small end
    x, y = centre(area)
    half_width = max(area[2] - area[0], 150.0) / 2
    half_height = max(area[3] - area[1], half_width) / 2
    area = (x - half_width, y - half_height, x + half_width, y + half_height)

    def magnified_at(scale):
        return [cluster for cluster in clusters
                if crowded([centre(boxes[row["instance"]]) for row in rows if row["cluster"] == cluster], scale)]

    map_top = title_height(title)
    view = Map(area, 10, map_top, WIDTH - 20)
    magnified = magnified_at(view.scale)
    if magnified:
        view = Map(area, 10, map_top, WIDTH - 30 - PANEL_WIDTH)
        magnified = magnified_at(view.scale)

    # Panels stacked in a column, each with the cluster and room for its labels
    panels = []
    header = pya.QFontMetrics(font(14, True)).height() + 6
    column = max(view.height, len(magnified) * 320 - 10)
    for number, cluster in enumerate(magnified):
        slot = (column + 10) / len(magnified) - 10
        height = slot - header
        b = extent[cluster]
        world_width = b[2] - b[0] + 20.0
        world_height = world_width * height / PANEL_WIDTH
        if world_height < b[3] - b[1] + 20.0:
            world_height = b[3] - b[1] + 20.0
            world_width = world_height * PANEL_WIDTH / height
        x, y = centre(b)
        panel_area = (x - world_width / 2, y - world_height / 2, x + world_width / 2, y + world_height / 2)
        top = map_top + number * (slot + 10) + header
        panels.append((cluster, Map(panel_area, WIDTH - 10 - PANEL_WIDTH, top, PANEL_WIDTH)))
    legend_top = map_top + (column if magnified else view.height) + 10

    image = new_image(WIDTH, int(legend_top + legend_height(design)))
    painter = pya.QPainter(image)
    draw_title(painter, title)

    # The end, with the clusters and rewired cells kept clear of labels
    draw_layout(painter, view, design, min(3.0, max(2.0, 0.3 * view.scale)), 4.0)
    labels = []
    for row in rows:
        if row["cluster"] not in magnified:
            label = Label([cell_line(row, design["prefix"])], SPARE_USED)
            label.world = centre(boxes[row["instance"]])
            labels.append(label)
    for name in rewired:
        label = Label([rewired_line(name, design)], REWIRED)
        label.world = centre(boxes[name])
        labels.append(label)
    for cluster in magnified:
        count = sum(row["cluster"] == cluster for row in rows)
        label = Label([[(f"{cluster} ", TEXT, True), (f"{count} spares in use, at the right", DIM_TEXT, False)]], TEXT)
        label.world = centre(extent[cluster])
        labels.append(label)
        painter.setPen(pen(TEXT, 1.0))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(view.rect(extent[cluster]))
    place_targets(labels, view)
    obstacles = [screen_box(view, b) for b in extent.values()] + [screen_box(view, boxes[name]) for name in rewired]
    place_in_map(labels, view, obstacles)
    for label in labels:
        label.draw(painter)

    # Magnified clusters
    for cluster, panel in panels:
        painter.setFont(font(14, True))
        painter.setPen(pen(TEXT))
        caption = f"{cluster}, {panel.scale / view.scale:.0f} times larger"
        painter.drawText(pya.QPointF(panel.left, panel.top - 6), caption)
        draw_layout(painter, panel, design, min(3.0, max(2.0, 0.3 * panel.scale)), 4.0)
        labels = []
        for row in rows:
            if row["cluster"] == cluster:
                label = Label([cell_line(row, design["prefix"])], SPARE_USED)
                label.world = centre(boxes[row["instance"]])
                labels.append(label)
        place_targets(labels, panel)
        place_in_map(labels, panel, [screen_box(panel, extent[cluster])])
        for label in labels:
            label.draw(painter)

    draw_legend(painter, design, legend_top)
    painter.end()
    save(image, path)
    return area


def main():
    rows, used_rows = read_spare_list(spare_list)
    sizes = read_sizes(lef_files.split())
    start = time.time()
    scale, cells, wires = read_def(def_file, True)
    _, _, base_wires = read_def(base_def, False)
    print(f"read {def_file} and {base_def} in {time.time() - start:.0f} s")

    spares = {row["instance"] for row in rows}
    for name in spares - set(cells):
        fail(f"{spare_list}: {name} is not in {def_file}")
    prefix = re.match(r"(.*)c\d+$", rows[0]["cluster"]).group(1)
    rewired_pins = read_rewired(changes, spares)
    for name in rewired_pins:
        if name not in cells:
            fail(f"{changes}: {name} is not in {def_file}")

    # New wires of the nets whose routing changed
    rerouted = sorted(name for name in wires if wires[name] != base_wires.get(name, set()))
    if not rerouted:
        fail(f"{def_file} and {base_def} have the same routing")
    by_layer = {}
    for name in rerouted:
        for layer, x0, y0, x1, y1 in wires[name] - base_wires.get(name, set()):
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
    stack = list(LAYER_COLOURS)
    layers = sorted(by_layer, key=lambda layer: (stack.index(layer) if layer in stack else len(stack), layer))
    lengths = {layer: sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in by_layer[layer]) / scale
               for layer in layers}

    used = {row["instance"] for row in used_rows}
    used_clusters = {row["cluster"] for row in used_rows}
    cluster_cells = [row["instance"] for row in rows if row["cluster"] in used_clusters]
    cluster_of = {row["instance"]: row["cluster"] for row in rows}
    boxes = {}
    ordinary = []
    for name, (master, _, _, _) in cells.items():
        if FILL.match(master):
            continue
        boxes[name] = box(cells, sizes, name)
        if name not in spares and name not in rewired_pins:
            ordinary.append(name)
    design = {
        "prefix": prefix, "cells": cells, "sizes": sizes, "boxes": boxes, "scale": scale,
        "ordinary": ordinary, "idle": sorted(spares - used), "used": sorted(used),
        "rewired": sorted(rewired_pins), "rewired_pins": rewired_pins, "used_rows": used_rows,
        "cluster_cells": cluster_cells, "cluster_of": cluster_of,
        "wires": by_layer, "layers": layers, "lengths": lengths,
    }

    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(def_file)))
    run_text = run or f"make eco2 of {stamp}"
    heading = f"Edisto-SR release 1.4 ECO on release 1.3's final layout: {def_file}, run {run_text}"
    summary = (f"{len(used_rows)} spares in use in {len(used_clusters)} clusters ({spare_list}), "
               f"new wires of the {len(rerouted)} nets whose routing differs from {base_def}")

    # Whole region
    overview(design, picture, [heading, summary])

    # Ends, named by the unit of most of their spares in use
    points = {name: centre(boxes[name]) for name in sorted(used) + sorted(rewired_pins)}
    ends = [group for group in groups_of(points, float(end_reach))
            if sum(name in used for name in group) >= 2]
    names = set()
    for group in ends:
        units = [row["unit"] for row in used_rows if row["instance"] in group]
        unit = max(sorted(set(units)), key=units.count)
        clusters = sorted({row["cluster"] for row in used_rows if row["instance"] in group})
        rewired = sorted(name for name in group if name in rewired_pins)
        name = unit if unit not in names else f"{unit}_{clusters[0][len(prefix):]}"
        names.add(name)
        close = os.path.join(os.path.dirname(picture), f"eco2_close_{name}.png")
        lines = [heading, f"The {unit} end: {', '.join(clusters)}"
                 + (f", and the rewired {', '.join(rewired)}" if rewired else "")]
        area = close_view(design, group, close, lines)
        print(f"close view of the {unit} end: x {area[0]:.0f} to {area[2]:.0f} um, y {area[1]:.0f} to {area[3]:.0f} um")
    print(f"{len(used_rows)} spares in use in {', '.join(sorted(used_clusters))}; "
          f"{len(rerouted)} nets with new wires, " + ", ".join(f"{layer} {lengths[layer]:.0f} um" for layer in layers))


# A painter left open by an error crashes klayout as it is cleaned up, so an
# error ends the process at once, with its traceback
try:
    main()
except Exception:
    traceback.print_exc()
    sys.stdout.flush()
    os._exit(1)
