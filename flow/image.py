"""Draws the boxes that picture.tcl lists (die, macro, cell, clock, pin) as a PNG,
with the detailed router's violations as black marks when a violation
report is given, and each partition with its own boxes when they are given
as MASTER=BOXES: image.py BOXES PICTURE REPORT [MASTER=BOXES ...]."""
import sys

import klayout.db as db
import klayout.lay as lay

import re

boxes, picture = sys.argv[1:3]
report = sys.argv[3] if len(sys.argv) > 3 else ""
partitions = dict(argument.split("=", 1) for argument in sys.argv[4:])
colours = {"die": 0x000000, "cell": 0x7090c0, "macro": 0xc05050, "clock": 0xf0a000, "pin": 0x20a020,
           "violation": 0x000000}

view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
top = layout.create_cell("level")
view.cellview(index).cell = top

layers = {}
for number, kind in enumerate(colours, 1):
    layers[kind] = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    # dither 0 is solid, 1 hollow
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)

def partition_shapes(master, orient, x0, y0, x1, y1):
    """The partition's own boxes, mirrored by its orientation and moved to
    its place at the top; its pins are left out."""
    shapes = []
    with open(partitions[master]) as listing:
        lines = [line.split() for line in listing]
    die = next(list(map(int, fields[1:])) for fields in lines if fields[0] == "die")
    width, height = die[2] - die[0], die[3] - die[1]
    for kind, *corners in lines:
        if kind in ("die", "pin"):
            continue
        a, b, c, d = map(int, corners)
        if orient in ("MY", "R180"):
            a, c = width - c, width - a
        if orient in ("MX", "R180"):
            b, d = height - d, height - b
        shapes.append((kind, x0 + a, y0 + b, x0 + c, y0 + d))
    return shapes


with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        if kind == "block":
            master, orient, *corners = corners
            if master in partitions:
                for shape in partition_shapes(master, orient, *map(int, corners)):
                    kind_inside, *box = shape
                    if kind_inside == "clock":
                        box = [box[0] - 500, box[1] - 500, box[2] + 500, box[3] + 500]
                    top.shapes(layers[kind_inside]).insert(db.Box(*box))
                continue
            kind = "macro"
        x0, y0, x1, y1 = map(int, corners)
        if kind == "pin":
            # Pins are under 0.1 um long; drawn as 1 um marks
            x0, y0, x1, y1 = x0 - 500, y0 - 500, x1 + 500, y1 + 500
        elif kind == "clock":
            # Clock cells drawn as 1.5 um marks to stand out among the others
            x0, y0, x1, y1 = x0 - 500, y0 - 500, x1 + 500, y1 + 500
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Violations, in um in the report, drawn as 0.6 um marks
units = 1000
if report:
    marks = 0
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(report) as violations:
        for line in violations:
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
                top.shapes(layers["violation"]).insert(db.Box(x0 - 300, y0 - 300, x1 + 300, y1 + 300))
                marks += 1
    print(f"{marks} violations drawn from {report}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 560)
