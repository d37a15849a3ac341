#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BANK = re.compile(r"^u_\w+\.u_(\w+?)_bank(\d+)\.u_macro$")
MACRO_BUFFER = re.compile(r"^(u_\w+)_u_macro_clock_buffer$")
ACCESS_GATE = re.compile(r"^(u_\w+\.u_\w+_bank\d+)\.u_(?:read|write)_gate\.u_icg$")
REGISTER_GATE = re.compile(r"^u_register_file\..*_gate\.u_icg$")
GATE_COPY = re.compile(r"^clk_active_clone_curve\d+_\d+$")
BRANCH = re.compile(r"^clk_branch_\w+$")
SPARE = re.compile(r"^spare_g(\d+)_")
CROSSBAR = re.compile(r"^u_corner_crossbar\.")
CLOCK_PINS = ("rclk", "wclk")
LEGEND_ROW = 22  # pixels for each line of keys above the die

COLOURS = {
    "cell": "#d0d0d0", "macro": "#e8e0c8", "macro_edge": "#806040",
    "macro_buffer": "#d62728", "access_gate": "#ff7f0e", "sram_wire": "#d62728",
    "branch": "#1f77b4", "branch_wire": "#1f77b4", "register_gate": "#1f77b4", "copy": "#17becf",
    "spare": "#2ca02c", "crossbar": "#9467bd",
}


def fail(message):
    sys.exit(f"FAIL respin image: {message}")


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(str(error))
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and pin in CLOCK_PINS and words[:1] == ["RECT"] and (macro, pin) not in pins:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro, pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


# The label comes from the layouts table (digest, run, level) by the DEF's
# SHA-256. The digest is checked before the DEF is parsed, so that a layout
# the table does not name is refused at once.
def layout_label(final_def, table):
    digest = hashlib.sha256()
    try:
        with open(final_def, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(str(error))
    digest = digest.hexdigest()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            fail(f"{table}:{number}: not 'digest<TAB>run<TAB>level'")
        if fields[0] == digest:
            return f"{fields[1]}, {fields[2]}"
    fail(f"{final_def} (SHA-256 {digest}) is not a layout of {table}")


def section(text, name, path):
    start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
    if start < 0 or end < start:
        fail(f"{path} has no {name} section")
    return text[start:end].split(";")[1:]


# A macro's pin in die coordinates, for the orientations the floorplan uses.
def pin_point(macro, pin_offset):
    x, y, width, height, orient = macro
    px, py = pin_offset
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"macro orientation {orient} is not drawn")
    return x + px, y + py


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("final_def")
    parser.add_argument("width", type=int)
    parser.add_argument("out_mvg")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--layouts", required=True,
                        help="table of final DEF digests and the runs that made them")
    args = parser.parse_args()

    label = layout_label(args.final_def, args.layouts)
    sizes, clock_pins = read_lefs(args.lefs)
    try:
        text = open(args.final_def).read()
    except OSError as error:
        fail(str(error))

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
    if not units or not die:
        fail(f"{args.final_def} has no UNITS or DIEAREA")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    # COMPONENTS
    places, masters, macros, cells = {}, {}, {}, []
    marks = {kind: [] for kind in ("macro_buffer", "access_gate", "register_gate", "copy", "branch", "crossbar")}
    spare_groups = {}
    for entry in section(text, "COMPONENTS", args.final_def):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            fail(f"cannot parse component: {' '.join(entry.split())[:120]}")
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        plain = name.replace("\\", "")
        places[name], masters[name] = (x, y), master
        if master.startswith("fakeregfile"):
            if master not in sizes:
                fail(f"no SIZE for {master} in {' '.join(args.lefs)}")
            macros[name] = (x, y, *sizes[master], orient)
        elif master.startswith(("DECAP", "FILLER", "TAPCELL")) or name.startswith(("FILLER_", "TAP_", "PHY_")):
            continue
        elif MACRO_BUFFER.match(plain):
            marks["macro_buffer"].append(name)
        elif ACCESS_GATE.match(plain):
            marks["access_gate"].append(name)
        elif REGISTER_GATE.match(plain):
            marks["register_gate"].append(name)
        elif GATE_COPY.match(plain):
            marks["copy"].append(name)
        elif BRANCH.match(plain):
            marks["branch"].append(name)
        elif match := SPARE.match(plain):
            spare_groups.setdefault(int(match.group(1)), []).append((x, y))
        elif CROSSBAR.match(plain):
            marks["crossbar"].append(name)
        else:
            cells.append((x, y))

    for kind, what in (("macro_buffer", "SRAM clock buffer"), ("crossbar", "corner crossbar register")):
        if not marks[kind]:
            fail(f"{args.final_def} holds no {what}")
    if not macros or not spare_groups:
        fail(f"{args.final_def} holds no SRAM macro or no spare cell")
    for buffer in marks["macro_buffer"]:
        macro = MACRO_BUFFER.match(buffer).group(1).replace("_u_", ".u_") + ".u_macro"
        if macro not in macros:
            fail(f"{buffer} has no macro {macro} in {args.final_def}")

    # CLOCK NETS
    driven, outputs = {}, {}
    for entry in section(text, "NETS", args.final_def):
        head = entry.split("+", 1)[0].split(None, 2)
        if len(head) < 3 or head[0] != "-" or not re.search(r"\+\s+USE\s+CLOCK", entry):
            continue
        connections = CONNECTION.findall(head[2])
        driver = [instance for instance, pin in connections if pin in ("Y", "GCLK") and instance in places]
        if len(driver) == 1:
            outputs[driver[0]] = connections
            driven[driver[0]] = [(instance, pin) for instance, pin in connections if instance != driver[0]]

    # Buffer to gates to macro pins, or buffer straight to the pins in a
    # layout without access gates.
    sram_wires = []
    for buffer in marks["macro_buffer"]:
        loads = driven.get(buffer)
        if not loads:
            fail(f"{buffer} drives no clock net in {args.final_def}")
        for instance, pin in loads:
            if instance in macros and pin in CLOCK_PINS:
                sram_wires.append((places[buffer], pin_point(macros[instance], clock_pins[masters[instance], pin])))
            elif instance in marks["access_gate"]:
                sram_wires.append((places[buffer], places[instance]))
                for target, target_pin in driven.get(instance, []):
                    if target in macros and target_pin in CLOCK_PINS:
                        sram_wires.append((places[instance], pin_point(macros[target], clock_pins[masters[target], target_pin])))

    # The tree builder puts buffers of its own below each branch, so they are
    # walked through until clock gates are reached.
    branch_wires = []
    for branch in marks["branch"]:
        pending, seen = [branch], set()
        while pending:
            for instance, pin in driven.get(pending.pop(), []):
                if instance in seen:
                    continue
                seen.add(instance)
                if masters.get(instance, "").startswith("ICG") and pin == "CLK":
                    branch_wires.append((places[branch], places[instance]))
                elif masters.get(instance, "").startswith("BUF") and pin == "A":
                    pending.append(instance)

    # DRAWING
    scale = args.width / (die[2] - die[0])
    keys = [("macro", "SRAM macro"), ("macro_buffer", "SRAM clock buffer")]
    keys += [(kind, caption) for kind, caption in (
        ("access_gate", "SRAM read or write gate"), ("branch", "register-file branch buffer"),
        ("register_gate", "register-file gate"), ("copy", "active gate copy")) if marks[kind]]
    keys += [("spare", "spare cell group"), ("crossbar", "corner crossbar register")]
    key_width = [30 + round(7.5 * len(caption)) for _, caption in keys]
    key_start = max(220, 8 * len(label) + 40)
    rows, x = 1, key_start
    for width in key_width:
        if x + width > args.width:
            rows, x = rows + 1, key_start
        x += width
    legend = rows * LEGEND_ROW + 14
    height = round((die[3] - die[1]) * scale) + legend

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    def shape(kind, px, py):
        colour = COLOURS[kind]
        if kind == "macro":
            return (f"stroke {COLOURS['macro_edge']} stroke-width 1 fill {colour} "
                    f"rectangle {px - 5:.1f} {py - 5:.1f} {px + 5:.1f} {py + 5:.1f}")
        if kind == "macro_buffer":
            return (f"stroke black stroke-width 0.8 fill {colour} polygon {px - 6:.1f},{py + 5:.1f} "
                    f"{px + 6:.1f},{py + 5:.1f} {px:.1f},{py - 6:.1f}")
        if kind == "access_gate":
            return f"stroke black stroke-width 0.8 fill {colour} rectangle {px - 4:.1f} {py - 4:.1f} {px + 4:.1f} {py + 4:.1f}"
        if kind == "branch":
            return f"stroke black stroke-width 1 fill {colour} circle {px:.1f},{py:.1f} {px + 6:.1f},{py:.1f}"
        if kind == "register_gate":
            return f"stroke none fill {colour} circle {px:.1f},{py:.1f} {px + 1.8:.1f},{py:.1f}"
        if kind == "copy":
            return (f"stroke black stroke-width 0.6 fill {colour} polygon {px:.1f},{py - 5:.1f} {px + 5:.1f},{py:.1f} "
                    f"{px:.1f},{py + 5:.1f} {px - 5:.1f},{py:.1f}")
        if kind == "spare":
            return f"stroke black stroke-width 0.5 fill {colour} rectangle {px - 8:.1f} {py - 2.5:.1f} {px + 8:.1f} {py + 2.5:.1f}"
        return f"stroke none fill {colour} rectangle {px - 2:.1f} {py - 2:.1f} {px + 2:.1f} {py + 2:.1f}"

    commands = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0 0 {args.width} {height}",
                f"stroke none fill {COLOURS['cell']}"]
    for x, y in cells:
        px, py = point(x, y)
        commands.append(f"rectangle {px:.1f} {py - 1:.1f} {px + 1:.1f} {py:.1f}")

    # Macros with their bank names
    commands.append("font DejaVu-Sans font-size 13 text-anchor middle")
    for name, (x, y, width, height_um, _) in macros.items():
        left, top = point(x, y + height_um)
        right, bottom = point(x + width, y)
        bank = BANK.match(name.replace("\\", ""))
        caption = f"{bank.group(1)} {bank.group(2)}" if bank else name.replace("\\", "")
        commands.append(f"stroke {COLOURS['macro_edge']} stroke-width 1 fill {COLOURS['macro']} "
                        f"rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
        commands.append(f'stroke none fill #604020 text {(left + right) / 2:.1f},{(top + bottom) / 2 + 5:.1f} "{caption}"')
    commands.append("text-anchor start")

    # Spare groups and crossbar registers
    for members in spare_groups.values():
        xs, ys = [x for x, _ in members], [y for _, y in members]
        left, top = point(min(xs), max(ys) + 0.27)
        right, bottom = point(max(xs) + 0.5, min(ys))
        middle = (top + bottom) / 2
        commands.append(f"stroke black stroke-width 0.5 fill {COLOURS['spare']} "
                        f"rectangle {left:.1f} {middle - 2.5:.1f} {right:.1f} {middle + 2.5:.1f}")
    commands.append("fill-opacity 0.8")
    for name in marks["crossbar"]:
        commands.append(shape("crossbar", *point(*places[name])))
    commands.append("fill-opacity 1")

    # Clock wires
    commands.append("fill none stroke-width 0.6 stroke-opacity 0.35")
    for start, end in branch_wires:
        (x1, y1), (x2, y2) = point(*start), point(*end)
        commands.append(f"stroke {COLOURS['branch_wire']} line {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
    commands.append("stroke-width 1 stroke-opacity 0.8")
    for start, end in sram_wires:
        (x1, y1), (x2, y2) = point(*start), point(*end)
        commands.append(f"stroke {COLOURS['sram_wire']} line {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
    commands.append("stroke-opacity 1")

    # Clock cells
    for kind in ("register_gate", "copy", "branch", "access_gate", "macro_buffer"):
        for name in marks[kind]:
            commands.append(shape(kind, *point(*places[name])))

    # Legend
    label_text = label.replace("\\", "").replace('"', "'")
    commands += [f"stroke none fill #f4f4f4 rectangle 0 0 {args.width} {legend - 4}",
                 "font DejaVu-Sans font-size 14", f'stroke none fill black text 8,{LEGEND_ROW / 2 + 6:.0f} "{label_text}"',
                 "font-size 12"]
    x, y = key_start, LEGEND_ROW / 2 + 1
    for (kind, caption), width in zip(keys, key_width):
        if x + width > args.width:
            x, y = key_start, y + LEGEND_ROW
        commands.append(shape(kind, x, y))
        commands.append(f'stroke none fill black text {x + 12:.0f},{y + 4:.0f} "{caption}"')
        x += width

    with open(args.out_mvg, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"respin image: {label_text}: {len(macros)} macros, {len(marks['macro_buffer'])} SRAM clock buffers, "
          f"{len(marks['access_gate'])} access gates, {len(marks['branch'])} branches to {len(branch_wires)} gates, "
          f"{len(marks['copy'])} gate copies, {len(marks['register_gate'])} register-file gates, "
          f"{len(spare_groups)} spare groups ({sum(len(members) for members in spare_groups.values())} cells), "
          f"{len(marks['crossbar'])} crossbar registers")


if __name__ == "__main__":
    main()
