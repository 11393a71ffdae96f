# ==============================================================================
# check_sram_lead.py
# SRAM clock lead of the tree stage against the window
# ==============================================================================

import argparse
import sys

# Window of plan.rst section 6.2, slow corner, without derating
LEAD_LEAST = 1.00
LEAD_MOST  = 1.50
SRAMS      = 5

HEADING = "SRAM lead at the slow corner from the earliest driving register, without derating (ns)"
COLUMNS = ["sram", "register", "register_at", "sram_at", "lead"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--srams", type=int, default=SRAMS)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip()]
    except OSError as error:
        print(f"sram lead: no readable report: {error}")
        return 1

    if len(lines) < 2 or lines[0] != HEADING or lines[1].split() != COLUMNS:
        print(f"sram lead: {arguments.report} does not start with the lead table")
        return 1

    misses = 0
    names  = set()
    for line in lines[2:]:
        fields = line.split()
        try:
            sram, register = fields[0], fields[1]
            register_at, sram_at, lead = (float(field) for field in fields[2:])
        except (IndexError, ValueError):
            print(f"sram lead: unparsed line: {line}")
            return 1
        if sram in names:
            print(f"sram lead: {sram} is listed twice")
            return 1
        names.add(sram)

        inside  = LEAD_LEAST <= lead <= LEAD_MOST
        verdict = "pass" if inside else "FAIL"
        misses += not inside
        print(f"sram lead {lead:6.3f} ns  {verdict}  {sram}  from {register}")

    if len(names) != arguments.srams:
        print(f"sram lead: {len(names)} SRAMs in the report, {arguments.srams} expected")
        return 1

    print(f"sram lead: {len(names) - misses} of {len(names)} SRAMs inside {LEAD_LEAST:.2f} to {LEAD_MOST:.2f} ns")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
