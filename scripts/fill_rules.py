# ==============================================================================
# fill_rules.py
# Density fill rules of both levels from the platform's
# ==============================================================================

import json
import os
import sys

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# The platform's shapes (5 x 2 um, 1.2 um apart) left Metal2 to Metal5 under
# the 35% global density, since the SRAMs take a fifth of the partition and
# no fill goes over them. Metal2 and Metal3 get fill 0.45 um apart, near the
# filler spacing rule of 0.42 um, and every layer falls back to smaller
# shapes down to the 1 um filler width. Layers named after the output file
# get no fill, so that one level's fill can be split into two steps.
LONG_SIDES  = [5.0, 3.0, 2.0, 1.0]
SHORT_SIDES = [2.0, 1.5, 1.0, 1.0]

SPACING = {
    #  layer      to fill  to other metal
    "Metal2":    (0.45,    0.60),
    "Metal3":    (0.45,    0.60),
    "Metal4":    (1.00,    1.00),
    "Metal5":    (1.00,    1.00),
}

# The top's west strip holds rows of mostly filler cells, whose only Metal1
# is their rails, 3.34 um apart. The platform's 2 x 5 um Metal1 shape fits in
# no row, which left that strip's windows under the 25% local density (run
# top-16e). With --metal1-rows, Metal1 gets shapes up to 2.4 um high.
ROW_LONG_SIDES   = [5.0, 3.0, 2.0, 1.0]
ROW_SHORT_SIDES  = [2.4, 2.0, 1.5, 1.0]
ROW_METAL1_SPACE = 0.45

arguments = sys.argv[1:]
metal1_rows = "--metal1-rows" in arguments
platform_rules, output, *unfilled = [argument for argument in arguments if argument != "--metal1-rows"]
rules = json.load(open(platform_rules))
for layer in unfilled:
    rules["layers"].pop(layer)

if metal1_rows:
    shape = rules["layers"]["Metal1"]["non-opc"]
    shape["width"]  = ROW_LONG_SIDES
    shape["height"] = ROW_SHORT_SIDES
    shape["space_to_fill"]     = ROW_METAL1_SPACE
    shape["space_to_non_fill"] = ROW_METAL1_SPACE

for layer, (to_fill, to_other) in SPACING.items():
    if layer not in rules["layers"]:
        continue
    shape = rules["layers"][layer]["non-opc"]
    horizontal = shape["width"][0] > shape["height"][0]
    shape["width"]  = LONG_SIDES if horizontal else SHORT_SIDES
    shape["height"] = SHORT_SIDES if horizontal else LONG_SIDES
    shape["space_to_fill"]     = to_fill
    shape["space_to_non_fill"] = to_other

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
# Written only when it changes, so that the final stages do not run again
text = json.dumps(rules, indent=2) + "\n"
if not os.path.exists(output) or open(output).read() != text:
    with open(output, "w") as file:
        file.write(text)
