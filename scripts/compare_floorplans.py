#!/usr/bin/env python3
"""Compare two floorplan DEFs: outline, rows, macros and pins.

usage: compare_floorplans.py CANDIDATE_DEF REFERENCE_DEF

Prints each difference and fails if there is one, or if either file lacks a
die area, rows, macros or pins.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"FAIL floorplan compare: {message}")


def read_floorplan(path, macro_masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    plan = {"die": None, "rows": [], "macros": {}, "pins": {}}
    section = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            plan["die"] = " ".join(words[1:])
        elif words[0] == "ROW":
            plan["rows"].append(" ".join(words[2:]))
        elif words[0] in ("COMPONENTS", "PINS") and len(words) >= 2:
            section = words[0]
        elif words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = COMPONENT.match(line)
            if match and match.group(2) in macro_masters:
                plan["macros"][match.group(1)] = match.groups()[1:]
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                plan["pins"][pin] = []
            if pin is not None:
                for match in LAYER.finditer(line):
                    plan["pins"][pin].append(("layer",) + match.groups())
                for match in PIN_PLACE.finditer(line):
                    plan["pins"][pin].append(("place",) + match.groups())
    for key in ("die", "rows", "macros", "pins"):
        if not plan[key]:
            fail(f"{path} has no {key}")
    return plan


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[2])
    macro_masters = {"fakeregfile_128x64"}
    candidate = read_floorplan(sys.argv[1], macro_masters)
    reference = read_floorplan(sys.argv[2], macro_masters)

    differences = []
    if candidate["die"] != reference["die"]:
        differences.append(f"die area {candidate['die']} against {reference['die']}")
    if candidate["rows"] != reference["rows"]:
        differences.append(f"{len(candidate['rows'])} rows against {len(reference['rows'])}, or rows placed apart")
    for name in sorted(set(candidate["macros"]) | set(reference["macros"])):
        if candidate["macros"].get(name) != reference["macros"].get(name):
            differences.append(f"macro {name} at {candidate['macros'].get(name)} against {reference['macros'].get(name)}")
    for name in sorted(set(candidate["pins"]) | set(reference["pins"])):
        if candidate["pins"].get(name) != reference["pins"].get(name):
            differences.append(f"pin {name} at {candidate['pins'].get(name)} against {reference['pins'].get(name)}")

    for difference in differences[:20]:
        print(f"  {difference}")
    if differences:
        fail(f"{len(differences)} differences from {sys.argv[2]}")
    print(f"floorplan compare: die, {len(candidate['rows'])} rows, {len(candidate['macros'])} macros and "
          f"{len(candidate['pins'])} pins equal to {sys.argv[2]}")


if __name__ == "__main__":
    main()
