# ==============================================================================
# antenna_report.py
# Verdict of the strict antenna deck's marker database
# ==============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

# Rules of the kit's antenna deck, each a category of its report
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES  = (["Ant.a", "Ant.c"]
          + [f"Ant.{rule}_{layer}" for layer in LAYERS for rule in "be"]
          + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
          + ["Ant.g", "Ant.h", "Ant.i"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect", choices=["clean", "markers"], default="clean")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: no readable report: {error}")
        return 1

    categories = [node.findtext("name") for node in root.iter("category")]
    missing    = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"antenna: report lacks rules {' '.join(missing)}")
        return 1

    counts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"{category:<20} {count:6d}")
    markers = sum(counts.values())
    print(f"antenna: {markers} markers in {len(RULES)} rules")

    if arguments.expect == "clean":
        return 0 if markers == 0 else 1
    return 0 if markers > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
