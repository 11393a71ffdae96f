# ==============================================================================
# taps_image.py
# Picture of one supply tap's corridor
# ==============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# TopMetal1, TopVia2, TopMetal2 and its fill (drawing, pin, filler)
layers = [
    (126, 0, "#a0a0a0", 1),
    (133, 0, "#2050c0", 5),
    (134, 0, "#e07090", 3),
    (134, 2, "#30a030", 3),
    (134, 22, "#d0d020", 9),
]

x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
height = round(args.width * (y1 - y0) / (x1 - x0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds)
view.max_hier()
view.clear_layers()
for layer, datatype, color, pattern in layers:
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(args.output, args.width, height)
print(f"{args.output}: {args.width} x {height}")
