# ==============================================================================
# abstract_pin_access.py
# Notches in one layer's obstruction above edge pins
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
# The flow writes every occupied layer as one obstruction over the whole
# block, pins included, so a router outside the block finds no legal way
# onto a pin on that layer. Each pin that reaches the block's north edge
# gets a notch in the obstruction, the pin's width plus a margin on each
# side and a depth from the edge. The margin and depth must hold no metal
# of the block but the pin's (doc/plan.rst section 10.3).
lef_path, layer = sys.argv[1], sys.argv[2]
margin, depth   = float(sys.argv[3]), float(sys.argv[4])
text = open(lef_path).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"{lef_path}: no SIZE statement")
top  = float(size.group(2))
band = top - depth

# ------------------------------------------------------------------------------
# Edge pins
# ------------------------------------------------------------------------------
notches = []
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    current = None
    for line in pin.group(2).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            current = named.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and current == layer:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            if abs(y1 - top) < 1e-6:
                notches.append((pin.group(1), x0 - margin, x1 + margin))
if not notches:
    sys.exit(f"{lef_path}: no {layer} pin reaches the north edge")
notches.sort(key=lambda notch: notch[1])
for left, right in zip(notches, notches[1:]):
    if right[1] < left[2]:
        sys.exit(f"{lef_path}: the notches of {left[0]} and {right[0]} overlap")

# ------------------------------------------------------------------------------
# Obstruction
# ------------------------------------------------------------------------------
# A rectangle that reaches into the band keeps its part below the band and
# the pieces of the band between the notches
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
if not obstruction:
    sys.exit(f"{lef_path}: no OBS section")

current = None
split   = 0
result  = []
for line in obstruction.group(1).splitlines(keepends=True):
    named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if named:
        current = named.group(1)
    rect = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)", line, re.S)
    if not rect or current != layer:
        result.append(line)
        continue
    x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
    if y1 <= band:
        result.append(line)
        continue
    split += 1
    pieces = []
    if y0 < band:
        pieces.append((x0, y0, x1, band))
    start = x0
    for _, left, right in notches:
        if right <= x0 or left >= x1:
            continue
        if left > start:
            pieces.append((start, max(y0, band), left, y1))
        start = max(start, right)
    if start < x1:
        pieces.append((start, max(y0, band), x1, y1))
    for px0, py0, px1, py1 in pieces:
        result.append(f"{rect.group(1)}{px0:g} {py0:g} {px1:g} {py1:g} ;\n")

text = text[:obstruction.start(1)] + "".join(result) + text[obstruction.end(1):]
open(lef_path, "w").write(text)
print(f"{lef_path}: {len(notches)} notches of {depth:g} um in the {layer} obstruction, {split} rectangles split")
