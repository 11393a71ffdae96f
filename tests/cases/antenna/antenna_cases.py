# ==============================================================================
# antenna_cases.py
# Layouts for the strict antenna check's self-test
# ==============================================================================

import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
def rectangle(layout, cell, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def inverter_and_diode(layout, top):
    library = db.Layout()
    library.read(CELLS)
    for name, x, y in (("sg13g2_inv_1", 0.0, 0.0), ("sg13g2_antennanp", -100.5, 10.0)):
        source = library.cell(name)
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, y)))


# The inverter's input pin is Metal1 at (0.31, 1.52) to (0.625, 1.85) and
# its gate area is 0.2418 um2, so 48 um2 of metal reach the ratio of 200.
def input_via(layout, top):
    rectangle(layout, top, VIA1, 0.37, 1.59, 0.56, 1.78)


# The diode's pin is Metal1 at (-100.12, 12.08) to (-99.52, 12.68)
def diode_via(layout, top):
    rectangle(layout, top, VIA1, -99.90, 12.20, -99.71, 12.39)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# 66 um2 of Metal1 on the gate and no diode
def metal1_wire(layout, top):
    rectangle(layout, top, METAL1, -200.0, 1.52, 0.625, 1.85)


# 100 um2 of Metal2 on the gate, and the diode joined by Metal2 as well
def diode_on_metal2(layout, top):
    input_via(layout, top)
    rectangle(layout, top, METAL2, -100.0, 1.40, 0.70, 2.40)
    rectangle(layout, top, METAL2, -100.0, 1.40, -99.40, 12.80)
    diode_via(layout, top)


# The same wire, but the diode joins it only on Metal3. The kit's deck
# credits the diode to every layer of the net; the strict one does not.
def diode_on_metal3(layout, top):
    input_via(layout, top)
    rectangle(layout, top, METAL2, -100.0, 1.40, 0.70, 2.40)
    rectangle(layout, top, VIA2,   -99.80, 1.80, -99.61, 1.99)
    rectangle(layout, top, METAL3, -100.0, 1.40, -99.40, 12.80)
    rectangle(layout, top, VIA2,   -99.80, 11.50, -99.61, 11.69)
    rectangle(layout, top, METAL2, -100.0, 11.00, -99.40, 12.80)
    diode_via(layout, top)


CASES = {
    "antenna_metal1_wire":     metal1_wire,
    "antenna_diode_on_metal2": diode_on_metal2,
    "antenna_diode_on_metal3": diode_on_metal3,
}


def main(folder):
    os.makedirs(folder, exist_ok=True)
    for name, draw in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)
        inverter_and_diode(layout, top)
        draw(layout, top)
        layout.write(os.path.join(folder, name + ".gds"))
        print(f"wrote {name}.gds")


if __name__ == "__main__":
    main(sys.argv[1])
