#!/usr/bin/env python3
"""Picture of an ECO's placed cells over the frozen layout, as ImageMagick commands.

usage: eco_image.py START_DEF NEW_DEF WIDTH_PX OUT_MVG LEF...
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CHANGE = re.compile(r"^(eco1|u_histogram_window\.|u_register_file\.window_|u_register_file\.u_window_)")


def fail(message):
    sys.exit(f"eco_image: {message}")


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


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        fail(f"no placed components in {path}")
    return [v / units for v in die], cells


def main():
    if len(sys.argv) < 6:
        fail(__doc__.strip().splitlines()[-1])
    start_path, new_path, width, out_path = sys.argv[1:5]
    sizes = macro_sizes(sys.argv[5:])
    width = int(width)
    _, start = read_def(start_path)
    die, cells = read_def(new_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def box(x, y, w, h):
        left = (x - die[0]) * scale
        top = height - (y - die[1] + h) * scale
        return left, top, left + max(w * scale, 1), top + max(h * scale, 1)

    added = {"change": 0, "repair": 0}
    with open(out_path, "w") as out:
        out.write(f"viewbox 0 0 {width} {height}\nfill black\nrectangle 0,0 {width},{height}\n")
        layers = {"frozen": [], "macro": [], "change": [], "repair": []}
        for name, (master, x, y) in cells.items():
            if master not in sizes:
                fail(f"no LEF size for {master}")
            if master.startswith(("FILLER", "DECAP", "FILL")) or name.startswith("FILLER"):
                continue
            w, h = sizes[master]
            if master.startswith("fakeregfile"):
                layers["macro"].append(box(x, y, w, h))
            elif name in start:
                layers["frozen"].append(box(x, y, w, h))
            else:
                kind = "change" if CHANGE.match(name.replace("\\", "")) else "repair"
                added[kind] += 1
                left, top, right, bottom = box(x, y, w, h)
                layers[kind].append((left - 1.5, top - 1.5, right + 1.5, bottom + 1.5))
        styles = {"frozen": "fill #606060 stroke none", "macro": "fill none stroke #a0c0ff stroke-width 1",
                  "repair": "fill #ffd000 stroke none", "change": "fill #ff3030 stroke none"}
        for layer in ("frozen", "macro", "repair", "change"):
            out.write(styles[layer] + "\n")
            for left, top, right, bottom in layers[layer]:
                out.write(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}\n")
    frozen = sum(1 for name, (master, _, _) in start.items() if not name.startswith("FILLER"))
    print(f"eco_image: {added['change']} cells of the change in red, {added['repair']} repair cells in yellow, "
          f"{frozen} cells of the start layout without fill")


if __name__ == "__main__":
    main()
