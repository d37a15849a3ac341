#!/usr/bin/env python3
"""Picture of the strip with its SRAM clock gates, as ImageMagick commands.

usage: lp_image.py FINAL_DEF WIDTH_PX OUT_MVG LEF...

Draws the placed cells in grey, clock buffers and gates in blue, the macros,
and each macro clock gate in red with a line to the clock pins it drives.
Fails if the layout holds no macro clock gate.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CLOCK_PIN_Y = 31.8
MACRO_GATE = re.compile(r"^(u_\w+\.u_\w+_bank\d)\.u_(read|write)_gate\.u_icg$")


def fail(message):
    sys.exit(f"FAIL lp image: {message}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "END") and len(words) == 2:
                macro = words[1] if words[0] == "MACRO" else None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[2])
    def_path, width, out_path = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    scale = int(width) / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def point(x, y):
        return x * scale, height - y * scale

    cells, macros, gates = [], {}, {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if master in sizes and master.startswith("fakeregfile"):
            macros[name] = (x, y, *sizes[master], orient)
        elif master.startswith(("FILLER", "TAP", "DECAP")) or name.startswith(("FILLER", "TAP", "PHY")):
            continue
        else:
            gate = MACRO_GATE.match(name.replace("\\", ""))
            if gate:
                gates[name] = (x, y, gate.group(1) + ".u_macro", gate.group(2))
            cells.append((x, y, master.startswith(("ICG", "BUFx12f", "BUFx16f", "BUFx24")) or name.startswith("clk")))
    if not gates:
        fail(f"{def_path} holds no macro clock gate")

    commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}"]
    for x, y, clock in cells:
        px, py = point(x, y)
        commands.append(f"fill {'#3060c0' if clock else '#c8c8c8'} rectangle {px:.1f} {py - 1:.1f} {px + 1:.1f} {py:.1f}")
    for name, (x, y, w, h, _) in macros.items():
        left, top = point(x, y + h)
        right, bottom = point(x + w, y)
        commands.append(f"fill #e8e0c8 stroke #806040 rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
        commands.append("stroke none")
    for name, (x, y, macro, port) in gates.items():
        if macro not in macros:
            fail(f"gate {name} drives {macro}, which the layout does not hold")
        mx, my, mw, mh, orient = macros[macro]
        gx, gy = point(x, y)
        # The clock pins sit on the pin edge, CLOCK_PIN_Y up from the macro's
        # unflipped origin.
        pin_x = mx + mw if orient in ("FN", "S") else mx
        pin_y = my + CLOCK_PIN_Y if orient in ("N", "FN") else my + mh - CLOCK_PIN_Y
        px, py = point(pin_x, pin_y)
        commands.append(f"stroke #d02020 line {gx:.1f} {gy:.1f} {px:.1f} {py:.1f}")
        commands.append(f"stroke none fill #d02020 rectangle {gx - 2:.1f} {gy - 2:.1f} {gx + 2:.1f} {gy + 2:.1f}")
    with open(out_path, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"lp image: {len(gates)} macro clock gates, {len(macros)} macros, {len(cells)} cells drawn")


if __name__ == "__main__":
    main()
