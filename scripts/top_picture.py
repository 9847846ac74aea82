# ============================================================================
# top_picture.py
# Routed top picture with the partitions' placed contents
# ============================================================================
# Usage, in KLayout for its Qt painter:
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/top_picture.py \
#     -rd top_def=TOP.def -rd partition_def=PARTITION.def -rd lefs="LEF ..." -rd png=OUT.png

import re
import sys
import time

import numpy
import pya

started = time.time()


def fail(message):
    print(f"top_picture: {message}", file=sys.stderr)
    sys.exit(1)


for key in ("top_def", "partition_def", "lefs", "png"):
    if key not in globals():
        fail(f"-rd {key}=... is missing")
width = int(globals().get("width", "1600"))

# ----------------------------------------------------------------------------
# Cell sizes and classes
# ----------------------------------------------------------------------------
sizes = {}
classes = {}
for path in lefs.split():
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:1] == ["CLASS"]:
            classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
        elif macro and words == ["END", macro]:
            macro = None

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
component_pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
segment_pattern = re.compile(
    r"(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)*"
    r" \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
net_pin_pattern = re.compile(r"\( (\S+) \S+ \)")


def segments(text, micron):
    wires = []
    for _, x0, y0, x1, y1 in segment_pattern.findall(text):
        wires.append((int(x0), int(y0), int(x0 if x1 == "*" else x1), int(y0 if y1 == "*" else y1)))
    return numpy.array(wires, dtype=float).reshape(-1, 4) * micron


# Components, the die and the routed wires of one DEF; with clock_only the
# wires are those of the USE CLOCK nets, each net with its instances.
def read_def(path, clock_only):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (design and units and die and components and nets):
        fail(f"{path} is not a placed and routed DEF")
    micron = 1.0 / int(units.group(1))

    cells = []
    for statement in components.group(1).split(";"):
        if not statement.strip():
            continue
        match = component_pattern.search(statement)
        if match is None:
            fail(f"{path}: component without a placement: {statement.split()[1]}")
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x) * micron, int(y) * micron, orient))

    clock_nets = []
    if clock_only:
        for statement in nets.group(1).split(";"):
            if "+ USE CLOCK" in statement:
                members = set(net_pin_pattern.findall(statement.split("+", 1)[0])) - {"PIN"}
                clock_nets.append((members, segments(statement, micron)))
        wires = numpy.zeros((0, 4))
    else:
        wires = segments(nets.group(1), micron)

    return {
        "design": design.group(1),
        "die": [int(value) * micron for value in die.groups()],
        "cells": cells,
        "wires": wires,
        "clock_nets": clock_nets,
    }


def cell_box(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


# A partition instance is drawn mirrored in its own frame and then moved to
# its placement point. A rotated instance fails, as the rows would turn too.
def place(x, y, orient, origin, size):
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"partition orientation {orient} is not drawn")
    if orient in ("FN", "S"):
        x = size[0] - x
    if orient in ("FS", "S"):
        y = size[1] - y
    return x + origin[0], y + origin[1]


top = read_def(top_def, False)
partition = read_def(partition_def, True)
print(f"top_picture: DEFs read in {time.time() - started:.1f} s")

# ----------------------------------------------------------------------------
# Partition contents in the partition's frame
# ----------------------------------------------------------------------------
part_x0, part_y0, part_x1, part_y1 = partition["die"]
part_size = (part_x1 - part_x0, part_y1 - part_y0)
if sizes.get(partition["design"], part_size) != part_size:
    fail(f"{partition['design']} die {part_size} differs from its LEF size {sizes[partition['design']]}")

# The clock tree is drawn without its leaf nets, those that reach flops or
# SRAMs, because they would hide the units.
masters = {name: master for name, master, _, _, _ in partition["cells"]}
clock_cells = set()
for members, _ in partition["clock_nets"]:
    clock_cells.update(name for name in members if re.match(r"(BUF|INV|CKINV|ICG)", masters.get(name, "")))
tree = [wires for members, wires in partition["clock_nets"] if members <= clock_cells]
clock_wires = numpy.concatenate(tree + [numpy.zeros((0, 4))]) - [part_x0, part_y0, part_x0, part_y0]

units = {}
centres = []
srams = []
for name, master, x, y, orient in partition["cells"]:
    kind = classes.get(master, "")
    if kind.endswith("SPACER"):
        continue
    x0, y0, x1, y1 = cell_box(master, x - part_x0, y - part_y0, orient)
    if kind == "BLOCK":
        srams.append((name, master, x0, y0, x1, y1))
        continue
    hierarchy = re.split(r"(?<!\\)/", name)
    if name in clock_cells:
        unit = "clock tree"
    elif len(hierarchy) > 1:
        unit = hierarchy[0]
    else:
        unit = "partition top level"
    units[unit] = units.get(unit, 0) + 1
    centres.append((unit, (x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))
if not srams:
    fail(f"no SRAM in {partition_def}")

# Units of a few cells cannot be seen at this scale, so they join the
# partition's own cells.
for number, (unit, x, y, a) in enumerate(centres):
    if units[unit] < 100 and unit != "clock tree":
        centres[number] = ("partition top level", x, y, a)
units = {unit: count for unit, count in units.items() if count >= 100 or unit == "clock tree"}

# Hierarchy units by size, then the partition's own cells, the clock tree
# and the spine, each a layer of the density raster
names = sorted((unit for unit in units if unit not in ("partition top level", "clock tree")), key=lambda unit: -units[unit])
names += ["partition top level", "clock tree", "spine"]
palette = [
    (31, 119, 180), (44, 160, 44), (148, 103, 189), (23, 190, 207),
    (255, 127, 14), (140, 86, 75), (227, 119, 194), (188, 189, 34),
    (120, 160, 220), (130, 210, 120), (190, 160, 215), (160, 120, 60),
]
if len(names) - 3 > len(palette):
    fail(f"{len(names) - 3} units and only {len(palette)} colours")
colours = dict(zip(names[:-3], palette))
colours.update({"partition top level": (175, 175, 175), "clock tree": (214, 39, 40), "spine": (95, 95, 95)})
sram_colour = (245, 205, 70)
routing_colour = (25, 35, 80)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
instances = []
spine = []
for name, master, x, y, orient in top["cells"]:
    kind = classes.get(master, "")
    if master == partition["design"]:
        instances.append((name, orient, (x, y)))
    elif kind.endswith("SPACER"):
        continue
    elif kind == "BLOCK":
        fail(f"top-level block {name} ({master}) is not drawn")
    else:
        x0, y0, x1, y1 = cell_box(master, x, y, orient)
        spine.append(("spine", (x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))
if not instances:
    fail(f"no instance of {partition['design']} in {top_def}")
instances.sort()

# ----------------------------------------------------------------------------
# Density raster
# ----------------------------------------------------------------------------
die_x0, die_y0, die_x1, die_y1 = top["die"]
margin = 12
scale = (width - 2 * margin) / (die_x1 - die_x0)
columns = width - 2 * margin
rows = int(round((die_y1 - die_y0) * scale))


def pixel(x, y):
    column = numpy.clip(((x - die_x0) * scale).astype(int), 0, columns - 1)
    row = numpy.clip(((die_y1 - y) * scale).astype(int), 0, rows - 1)
    return column, row


index = {unit: number for number, unit in enumerate(names)}
layer = numpy.array([index[unit] for unit, _, _, _ in centres])
local_x = numpy.array([x for _, x, _, _ in centres])
local_y = numpy.array([y for _, _, y, _ in centres])
area = numpy.array([a for _, _, _, a in centres])
all_layers = [numpy.array([index["spine"]] * len(spine))]
all_x = [numpy.array([x for _, x, _, _ in spine])]
all_y = [numpy.array([y for _, _, y, _ in spine])]
all_area = [numpy.array([a for _, _, _, a in spine])]
for name, orient, origin in instances:
    x, y = place(local_x, local_y, orient, origin, part_size)
    all_layers.append(layer)
    all_x.append(x)
    all_y.append(y)
    all_area.append(area)
column, row = pixel(numpy.concatenate(all_x), numpy.concatenate(all_y))
flat = (numpy.concatenate(all_layers) * rows + row) * columns + column
density = numpy.bincount(flat, weights=numpy.concatenate(all_area), minlength=len(names) * rows * columns)
density = density.reshape(len(names), rows, columns)

# Cells are about one pixel, so the raster is averaged over 5 by 5 pixels to
# show units as regions rather than noise. Coverage and wire shading are
# rounded to a few levels to keep the PNG small. The gain of 2.5 draws a
# region at the partition's 54% utilization in full colour.
padded = numpy.pad(density, ((0, 0), (2, 2), (2, 2)))
density = sum(padded[:, dy:dy + rows, dx:dx + columns] for dy in range(5) for dx in range(5)) / 25
coverage = numpy.round(numpy.clip(density.sum(0) * scale * scale * 2.5, 0, 1) * 4)[..., None] / 4
dominant = numpy.array([colours[unit] for unit in names], dtype=float)[density.argmax(0)]

# Top routing as wire length per pixel
wires = top["wires"]
length = numpy.abs(wires[:, 2] - wires[:, 0]) + numpy.abs(wires[:, 3] - wires[:, 1])
steps = numpy.maximum(1, numpy.ceil(length * scale * 2)).astype(int)
segment = numpy.repeat(numpy.arange(len(wires)), steps)
fraction = (numpy.arange(steps.sum()) - numpy.repeat(numpy.cumsum(steps) - steps, steps) + 0.5) / numpy.repeat(steps, steps)
column, row = pixel(wires[segment, 0] + fraction * (wires[segment, 2] - wires[segment, 0]),
                    wires[segment, 1] + fraction * (wires[segment, 3] - wires[segment, 1]))
wire_length = numpy.bincount(row * columns + column, weights=(length / steps)[segment], minlength=rows * columns)
wire_alpha = numpy.round(numpy.clip(wire_length.reshape(rows, columns) * scale * 0.12, 0, 0.5) * 8)[..., None] / 8

# Composition: die, partition outlines, cells, then routing
image = numpy.full((rows, columns, 3), 255.0)
for name, orient, origin in instances:
    left, upper = pixel(numpy.array(origin[0]), numpy.array(origin[1] + part_size[1]))
    right, lower = pixel(numpy.array(origin[0] + part_size[0]), numpy.array(origin[1]))
    image[upper:lower, left:right] = 236
image = image * (1 - coverage) + dominant * coverage
image = image * (1 - wire_alpha) + numpy.array(routing_colour) * wire_alpha
bgra = numpy.empty((rows, columns, 4), dtype=numpy.uint8)
bgra[..., 0:3] = image[..., ::-1].round()
bgra[..., 3] = 255
raster = pya.QImage(bgra.tobytes(), columns, rows, columns * 4, pya.QImage.Format_RGB32).copy()

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
font = pya.QFont("DejaVu Sans")
font.setPixelSize(17)
metrics = pya.QFontMetrics(font)
row_height = 26
legend = [(unit, colours[unit]) for unit in names[:-3]]
legend += [("partition top level and buffers", colours["partition top level"]),
           ("partition clock tree", colours["clock tree"]),
           (f"SRAM ({srams[0][1]})", sram_colour),
           ("spine cells", colours["spine"]),
           ("top routing", routing_colour)]
legend_lines = 1
line_width = margin
for label, _ in legend:
    entry = 30 + metrics.horizontalAdvance(label) + 24
    if line_width + entry > width - margin:
        legend_lines += 1
        line_width = margin
    line_width += entry
height = margin + rows + 14 + legend_lines * row_height + row_height + margin

canvas = pya.QImage(width, height, pya.QImage.Format_RGB32)
canvas.fill(0xffffffff)
painter = pya.QPainter(canvas)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(margin, margin, raster)


def point(x, y):
    return pya.QPointF(margin + (x - die_x0) * scale, margin + (die_y1 - y) * scale)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(point(min(x0, x1), max(y0, y1)), point(max(x0, x1), min(y0, y1)))


# Partition clock wires, not antialiased to keep the PNG small
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.QColor(*colours["clock tree"])))
for name, orient, origin in instances:
    x0, y0 = place(clock_wires[:, 0], clock_wires[:, 1], orient, origin, part_size)
    x1, y1 = place(clock_wires[:, 2], clock_wires[:, 3], orient, origin, part_size)
    for wire in zip(x0, y0, x1, y1):
        painter.drawLine(pya.QLineF(point(wire[0], wire[1]), point(wire[2], wire[3])))

painter.setRenderHint(pya.QPainter.Antialiasing, True)

# SRAMs with their index
label_font = pya.QFont("DejaVu Sans")
label_font.setPixelSize(15)
label_font.setBold(True)
painter.setFont(label_font)
for name, orient, origin in instances:
    for sram, master, x0, y0, x1, y1 in srams:
        left, bottom = place(x0, y0, orient, origin, part_size)
        right, top_edge = place(x1, y1, orient, origin, part_size)
        box = rectangle(left, bottom, right, top_edge)
        painter.setPen(pya.QPen(pya.QColor(90, 70, 20)))
        painter.setBrush(pya.QBrush(pya.QColor(*sram_colour)))
        painter.drawRect(box)
        number = re.search(r"\[(\d+)\\?\]", sram)
        if number:
            painter.setPen(pya.QColor(60, 45, 10))
            painter.drawText(box, pya.Qt.AlignCenter.to_i(), number.group(1))

# Partition outlines and names
name_font = pya.QFont("DejaVu Sans")
name_font.setPixelSize(19)
name_font.setBold(True)
name_metrics = pya.QFontMetrics(name_font)
painter.setFont(name_font)
for name, orient, origin in instances:
    box = rectangle(origin[0], origin[1], origin[0] + part_size[0], origin[1] + part_size[1])
    painter.setBrush(pya.QBrush())
    painter.setPen(pya.QPen(pya.QColor(30, 30, 30)))
    painter.drawRect(box)
    label = f"{name} ({orient})"
    plate = pya.QRectF(box.center().x - name_metrics.horizontalAdvance(label) / 2 - 6, box.top + 6,
                       name_metrics.horizontalAdvance(label) + 12, name_metrics.height() + 4)
    painter.setPen(pya.QPen(pya.QColor(30, 30, 30)))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 215)))
    painter.drawRect(plate)
    painter.drawText(plate, pya.Qt.AlignCenter.to_i(), label)
painter.setBrush(pya.QBrush())
painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
painter.drawRect(rectangle(die_x0, die_y0, die_x1, die_y1))

# Legend and scale
painter.setFont(font)
x = margin
y = margin + rows + 14
for label, colour in legend:
    entry = 30 + metrics.horizontalAdvance(label) + 24
    if x + entry > width - margin:
        x = margin
        y += row_height
    painter.setPen(pya.QPen(pya.QColor(60, 60, 60)))
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    painter.drawRect(pya.QRectF(x, y + 4, 22, 14))
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QPointF(x + 30, y + 17), label)
    x += entry
y += row_height
bar = 50 * scale
pen = pya.QPen(pya.QColor(0, 0, 0))
pen.setWidthF(2)
painter.setPen(pen)
painter.drawLine(pya.QLineF(margin, y + 12, margin + bar, y + 12))
painter.drawText(pya.QPointF(margin + bar + 8, y + 17), "50 um")
caption = f"{top['design']} routed ({die_x1 - die_x0:.1f} by {die_y1 - die_y0:.1f} um), {partition['design']} placed contents"
painter.drawText(pya.QPointF(width - margin - metrics.horizontalAdvance(caption), y + 17), caption)
painter.end()

if not canvas.save(png, "PNG", 0):
    fail(f"cannot write {png}")
placements = ", ".join(f"{name} {orient}" for name, orient, _ in instances)
print(f"top_picture: {png} {width}x{height}, {len(srams)} SRAMs per partition, {placements}, "
      f"{len(centres)} partition cells, {len(spine)} spine cells, {len(wires)} top wires, {time.time() - started:.1f} s")
