#!/usr/bin/env python3
"""Router demand along each strip of the top, from the global-route guides."""

import re
import sys

definition, guides, slice_lef, budget, output = sys.argv[1:6]

# Die and slice boxes of the placed DEF
with open(definition) as handle:
    text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
origins = re.findall(r"^\s*-\s+u_slice_\d+\s+kvb_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(slice_lef).read())
width = round(float(size.group(1)) * units)
height = round(float(size.group(2)) * units)
if len(origins) != 8:
    sys.exit(f"route usage: found {len(origins)} slices in {definition}, not 8")
columns = sorted({int(x) for x, _ in origins})
rows = sorted({int(y) for _, y in origins})

# Usable tracks of each strip and layer, from the route budget
usable = {}
for line in open(budget):
    match = re.match(r"^(north|middle|south|west|east|gap \d)\s+(M\d)\s+\d+\s+\d+\s+\d+\s+[\d.]+\s+(\d+)\s*$", line)
    if match:
        usable[(match.group(1), match.group(2))] = int(match.group(3))
if not usable:
    sys.exit(f"route usage: no strip capacity in {budget}")

# Strips as name, direction, box
strips = [
    ("north", "H", (0, rows[1] + height, die[2], die[3])),
    ("middle", "H", (0, rows[0] + height, die[2], rows[1])),
    ("south", "H", (0, 0, die[2], rows[0])),
    ("west", "V", (0, 0, columns[0], die[3])),
    ("east", "V", (columns[-1] + width, 0, die[2], die[3])),
]
for gap in range(1, 4):
    strips.append((f"gap {gap}", "V", (columns[gap - 1] + width, 0, columns[gap], die[3])))
direction = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}

# Wires of each layer at each gcell along each strip
# A guide box spans whole gcells. A wire runs from the middle of its first
# gcell to the middle of its last, so a box counts in the gcells between.
profiles = {}
boxes = 0
seen_gcell = None
pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
with open(guides) as handle:
    for line in handle:
        match = pattern.match(line)
        if not match or match.group(5) not in direction:
            continue
        x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
        layer = match.group(5)
        boxes += 1
        for name, axis, (sx0, sy0, sx1, sy1) in strips:
            if axis != direction[layer]:
                continue
            if axis == "H":
                gcell, centre, start, end, origin = y1 - y0, (y0 + y1) // 2, max(x0, sx0), min(x1, sx1), sx0
                inside = sy0 <= centre < sy1
            else:
                gcell, centre, start, end, origin = x1 - x0, (x0 + x1) // 2, max(y0, sy0), min(y1, sy1), sy0
                inside = sx0 <= centre < sx1
            seen_gcell = gcell if seen_gcell is None else min(seen_gcell, gcell)
            if not inside or end - start <= gcell:
                continue
            profile = profiles.setdefault((name, layer), {})
            first = (start - origin + gcell // 2) // gcell
            last = (end - origin - gcell // 2) // gcell
            for index in range(first, last):
                profile[index] = profile.get(index, 0) + 1
if not boxes:
    sys.exit(f"route usage: no guide boxes in {guides}")
print(f"route usage: {boxes} guide boxes read")

# Mean and peak wires along each strip, and the wires beyond its usable tracks
with open(output, "w") as report:
    report.write("Router wires along each strip, from the global-route guides, against the usable tracks\n")
    report.write("(overflow sums the wires beyond the usable tracks at each gcell along the strip)\n")
    report.write(f"{'strip':<8} {'layer':<5} {'usable':>7} {'mean':>7} {'peak':>7} {'overflow':>9}\n")
    for name, axis, (sx0, sy0, sx1, sy1) in strips:
        totals = [0, 0.0, 0]
        steps = max(1, ((sx1 - sx0) if axis == "H" else (sy1 - sy0)) // seen_gcell)
        for layer in sorted(direction):
            if direction[layer] != axis:
                continue
            profile = profiles.get((name, layer), {})
            limit = usable[(name, layer)]
            mean = sum(profile.values()) / steps
            peak = max(profile.values(), default=0)
            overflow = sum(max(0, wires - limit) for wires in profile.values())
            totals = [totals[0] + limit, totals[1] + mean, totals[2] + overflow]
            report.write(f"{name:<8} {layer:<5} {limit:7d} {mean:7.0f} {peak:7d} {overflow:9d}\n")
        report.write(f"{name:<8} {'all':<5} {totals[0]:7d} {totals[1]:7.0f} {'':>7} {totals[2]:9d}\n")
print(f"wrote {output}")
