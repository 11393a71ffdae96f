# ==============================================================================
# tm2_cases.py
# Layouts for the TopMetal2 space check's self-test
# ==============================================================================

import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Each case is a pair of TopMetal2 lines: width of each, space between them
# and their common run, all in um, and whether the check must pass.
CASES = {
    "tm2_wide_2um":       (20.0, 2.0, 100.0, False),
    "tm2_wide_4p99um":    (20.0, 4.99, 100.0, False),
    "tm2_wide_5um":       (20.0, 5.0, 100.0, True),
    "tm2_narrow_2um":     (5.0, 2.0, 100.0, True),
    "tm2_short_run_2um":  (20.0, 2.0, 50.0, True),
}


def draw(name, width, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    index = layout.layer(*TOP_METAL2)
    top.shapes(index).insert(db.DBox(0.0, 0.0, run, width))
    top.shapes(index).insert(db.DBox(0.0, width + space, run, 2 * width + space))
    return layout


def main(folder):
    os.makedirs(folder, exist_ok=True)
    for name, (width, space, run, passes) in CASES.items():
        draw(name, width, space, run).write(os.path.join(folder, name + ".gds"))
        print(f"{name} {'pass' if passes else 'fail'}")


if __name__ == "__main__":
    main(sys.argv[1])
