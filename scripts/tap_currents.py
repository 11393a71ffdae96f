# ==============================================================================
# tap_currents.py
# Current of each supply tap from sign-off's IR run
# ==============================================================================

import csv
import re
import sys

# The IR run feeds each rail over its source boxes, named in NET.tcl in dbu.
# A tap's current is the sum over the branches that join a node inside its
# box to one outside it.
ir_dir = sys.argv[1]
nets   = sys.argv[2:] or ["VDD", "VSS"]
dbu    = 1000.0

for net in nets:
    script = open(f"{ir_dir}/{net}.tcl").read()
    line   = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        sys.exit(f"tap_currents: no source list in {ir_dir}/{net}.tcl")
    boxes = [(layer, [int(value) / dbu for value in box.split('" "')])
             for layer, box in re.findall(r'\[list "(\w+)" \[list "([\d" ]+)"\]\]', line.group(1))]
    if not boxes:
        sys.exit(f"tap_currents: no source box read in {ir_dir}/{net}.tcl")

    def inside(layer, x, y, box):
        name, (x0, y0, x1, y1) = box
        return layer == name and x0 <= x <= x1 and y0 <= y <= y1

    currents = [0.0] * len(boxes)
    branches = [0] * len(boxes)
    rows     = 0
    with open(f"{ir_dir}/{net}.current.csv") as table:
        reader = csv.reader(table)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"tap_currents: unexpected header in {net}.current.csv: {header}")
        for row in reader:
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = row
            for index, box in enumerate(boxes):
                first  = inside(layer0, float(x0), float(y0), box)
                second = inside(layer1, float(x1), float(y1), box)
                if first != second:
                    currents[index] += abs(float(current))
                    branches[index] += 1
    if rows == 0 or 0 in branches:
        sys.exit(f"tap_currents: {net}: a source box has no branch ({branches})")

    for index, (box, current, count) in enumerate(zip(boxes, currents, branches)):
        x0, _, x1, _ = box[1]
        print(f"tap_currents: {net}_tap{index}  x {x0:8.2f} to {x1:8.2f}  {current * 1e3:7.2f} mA  {count} branches")
    print(f"tap_currents: {net} total {sum(currents) * 1e3:.2f} mA")
