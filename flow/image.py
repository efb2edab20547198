"""Draws the boxes that picture.tcl lists (die, macro, cell, clock, pin) as a PNG,
with the detailed router's violations as black marks when a violation
report is given: image.py BOXES PICTURE [REPORT]."""
import sys

import klayout.db as db
import klayout.lay as lay

import re

boxes, picture = sys.argv[1:3]
report = sys.argv[3] if len(sys.argv) > 3 else ""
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

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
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
