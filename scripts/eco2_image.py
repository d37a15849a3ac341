#!/usr/bin/env python3
"""Picture of a metal-only change, as ImageMagick commands.

usage: eco2_image.py FINAL_DEF CHANGE_FILE REROUTED_LIST WIDTH_PX OUT_MVG LEF...

Draws the macros, the spare groups (free spares green, used spares red) and
the wires of every net routed again (blue where the change gave it new pins,
orange where the router moved it to make way) over the placed cells in grey.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"FAIL eco2 image: {message}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[2])
    def_path, change_path, rerouted_path, width, out_path = sys.argv[1:6]
    sizes = macro_sizes(sys.argv[6:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, x, y, _ = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        fail(f"no placed components in {def_path}")

    used = {line.split()[1] for line in open(change_path) if line.startswith("map spare_")}
    kinds = dict(line.split() for line in open(rerouted_path) if line.strip())
    if not used or not kinds:
        fail("no used spare or no rerouted net")

    wires = {}
    start = text.index("\nNETS ")
    for chunk in re.split(r"\n\s+- ", text[start:text.index("\nEND NETS", start)])[1:]:
        name = chunk.split()[0]
        if name not in kinds:
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", chunk)[1:]:
            points = []
            for x, y in POINT.findall(statement.split("RECT")[0]):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(points) >= 2:
                segments.append(points[:2])
        wires[name] = segments
    missing = sorted(set(kinds) - set(wires))
    if missing:
        fail(f"rerouted nets not in {def_path}: {missing[:3]}")

    width = int(width)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def px(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}"]
    lines.append("fill #c8c8c8")
    for name, (master, x, y) in cells.items():
        if master in sizes and not master.startswith(("fake", "FILLER", "TAPCELL", "DECAP")) and not name.startswith("spare_"):
            w, h = sizes[master]
            x1, y1 = px(x, y + h)
            x2, y2 = px(x + w, y)
            lines.append(f"rectangle {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
    lines.append("fill #8090a8")
    for name, (master, x, y) in cells.items():
        if master.startswith("fake"):
            w, h = sizes[master]
            x1, y1 = px(x, y + h)
            x2, y2 = px(x + w, y)
            lines.append(f"rectangle {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
    lines.append("stroke-width 2")
    for name, colour in (("moved", "#ff8c00"), ("pins", "#0040ff")):
        lines.append(f"stroke {colour}")
        for net, segments in wires.items():
            if kinds[net] != name:
                continue
            for (xa, ya), (xb, yb) in segments:
                x1, y1 = px(xa, ya)
                x2, y2 = px(xb, yb)
                lines.append(f"line {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
    lines.append("stroke none")
    marker = max(2.0, 0.6 * scale)
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_") and not name.endswith("_tie"):
            cx, cy = px(x, y)
            lines.append(f"fill {'#e00000' if name in used else '#00a000'}")
            size = 1.6 * marker if name in used else marker
            lines.append(f"rectangle {cx - size:.1f} {cy - size:.1f} {cx + size:.1f} {cy + size:.1f}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco2 image: {len(used)} used spares, {len(wires)} nets routed again, {width} x {height} px")


if __name__ == "__main__":
    main()
