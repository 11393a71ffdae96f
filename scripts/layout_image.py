# ==============================================================================
# layout_image.py
# Placement picture and congestion map as PNG
# ==============================================================================

import argparse
import csv
import re

import klayout.lay as lay

# Fill colour of each kind of shape, drawn in this order
COLOURS = {
    "soft":      0xffe8e8e8,
    "hard":      0xffcccccc,
    "TopMetal1": 0xffd8d8d8,
    "TopMetal2": 0xffe8b0b0,
    "cell":      0xff5f8fc8,
    "macro":     0xffe0a040,
    "pin":       0xffd02020,
    "tap":       0xff208020,
}


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = max(1, round((y1 - self.y0) * self.scale))
        self.image = lay.PixelBuffer(self.width, self.height)
        self.image.fill(0xffffffff)

    def box(self, x0, y0, x1, y1, colour, frame=False):
        left = int((x0 - self.x0) * self.scale)
        right = max(int((x1 - self.x0) * self.scale), left + 1)
        bottom = int((y0 - self.y0) * self.scale)
        top = max(int((y1 - self.y0) * self.scale), bottom + 1)
        for x in range(max(left, 0), min(right, self.width)):
            for y in range(max(bottom, 0), min(top, self.height)):
                if not frame or x in (left, right - 1) or y in (bottom, top - 1):
                    self.image.set_pixel(x, self.height - 1 - y, colour)

    def save(self, path):
        self.image.write_png(path)


def read_rows(path):
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            try:
                yield row[0], [float(item) for item in row[1:5]]
            except (ValueError, IndexError):
                continue


def placement_picture(args):
    rows = list(read_rows(args.shapes))
    die = next(box for kind, box in rows if kind == "die")
    canvas = Canvas(die, args.width)
    for kind in COLOURS:
        for row_kind, box in rows:
            if row_kind == kind:
                # Pins and taps are far smaller than a pixel: widen them
                if kind == "pin":
                    grow = 1.5 / canvas.scale
                    box = [box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow]
                canvas.box(*box, COLOURS[kind])
    if args.overflow:
        overflow_markers(canvas, args.overflow)
    canvas.box(*die, 0xff000000, frame=True)
    canvas.save(args.output)


def overflow_markers(canvas, path):
    # Global-route cells with overflow, from the router's congestion report,
    # from light to dark red with the overflow
    pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            overflow = int(match.group(1))
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
            shade = max(0, 200 - 40 * overflow)
            canvas.box(x0, y0, x1, y1, 0xffff0000 | (shade << 8) | shade)


parser = argparse.ArgumentParser()
parser.add_argument("--shapes", required=True)
parser.add_argument("--overflow")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--output", required=True)
placement_picture(parser.parse_args())
