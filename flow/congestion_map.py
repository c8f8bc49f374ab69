#!/usr/bin/env python3
"""Congestion map of a placed block: global-route markers over the slices and channels."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, report, picture = sys.argv[1:4]

# Die and macro boxes of the placed DEF
with open(definition) as handle:
    text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
macros = re.findall(r"^\s*-\s+(u_slice_\d+)\s+\S+\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text, re.M)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(sys.argv[4]).read()) if len(sys.argv) > 4 else None

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]
top.shapes(outline).insert(db.Box(*die))
if size:
    width = round(float(size.group(1)) * units)
    height = round(float(size.group(2)) * units)
    for name, x, y, orient in macros:
        top.shapes(blocks).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

# Markers by how far usage runs over capacity
counts = [0, 0, 0]
usage = capacity = None
for line in open(report):
    match = re.search(r"capacity:(\d+) usage:(\d+)", line)
    if match:
        capacity, usage = int(match.group(1)), int(match.group(2))
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match and capacity is not None:
        ratio = usage / max(capacity, 1)
        level = 0 if ratio < 1.5 else 1 if ratio < 3 else 2
        counts[level] += 1
        x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
        top.shapes(levels[level]).insert(db.Box(x0, y0, x1, y1))
print(f"markers up to 1.5x capacity {counts[0]}, 1.5x to 3x {counts[1]}, over 3x {counts[2]}")

# Draw outline, slices and markers
view = lay.LayoutView()
view.show_layout(layout, False)
colours = {outline: 0xffffff, blocks: 0x4080c0}
colours.update(zip(levels, [0xffd000, 0xff7000, 0xff0000]))
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if layer in levels else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"wrote {picture}")
