#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHADOW_FLOP = re.compile(r"^u_register_file\.g_curve\[(\d+)\]\.g_knot\[\d+\]\.shadow\[\d+\]")
ACTIVE_FLOP = re.compile(r"^u_register_file\.g_curve\[(\d+)\]\.active\[\d+\]")
SHADOW_GATE = re.compile(r"^u_register_file\.g_curve\[(\d+)\]\.g_knot\[\d+\]\.u_shadow_gate\.u_icg$")
ACTIVE_GATE = re.compile(r"^(?:u_register_file\.g_curve\[(\d+)\]\.u_active_gate\.u_icg|clk_active_clone_curve(\d+)_\d+)$")
BRANCH = re.compile(r"^clk_branch_(?:curve(\d+)|matrix|window)$")
CURVE_COLOURS = ["#d62728", "#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf"]
LEGEND = 40  # pixels above the die
RECOVERY_COLOURS = {"size": "#e6007e", "vt": "#8b4513", "both": "#000000"}
RECOVERY_CAPTIONS = {"size": "sized down", "vt": "SLVT to LVT", "both": "both"}


def fail(message):
    sys.exit(f"FAIL branch image: {message}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "END"):
                macro = words[1] if words[0] == "MACRO" else None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name, path):
    start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
    if start < 0 or end < start:
        fail(f"{path} has no {name} section")
    return text[start:end].split(";")[1:]


# The label names the run whose final DEF is drawn, found by the DEF's
# SHA-256 in the layouts table (digest, run, level, tab-separated). A DEF
# that the table does not hold is not drawn, so that no picture carries the
# name of a layout other than its own.
def layout_label(final_def, table):
    digest = hashlib.sha256()
    with open(final_def, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    digest = digest.hexdigest()
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"can't read {table}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            fail(f"{table}:{number}: not 'digest<TAB>run<TAB>level'")
        if fields[0] == digest:
            return f"{fields[1]}, {fields[2]}"
    fail(f"{final_def} (SHA-256 {digest}) is not a layout of {table}")


def curve_of(match):
    curve = int(next(group for group in match.groups() if group is not None))
    if curve >= len(CURVE_COLOURS):
        fail(f"curve {curve} out of range")
    return curve


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("final_def")
    parser.add_argument("width", type=int)
    parser.add_argument("out_mvg")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--layouts", required=True,
                        help="table of final DEF digests and the runs that made them")
    parser.add_argument("--tree", action="store_true",
                        help="draw the tree below each branch edge by edge, with its buffers")
    parser.add_argument("--recovery",
                        help="the routed ECO's power recovery table, whose changed cells are marked")
    args = parser.parse_args()
    try:
        sizes = macro_sizes(args.lefs)
        text = open(args.final_def).read()
    except OSError as error:
        fail(str(error))

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
    if not units or not die:
        fail(f"{args.final_def} has no UNITS or DIEAREA")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    scale = args.width / (die[2] - die[0])
    legend = LEGEND + (22 if args.tree or args.recovery else 0)
    height = round((die[3] - die[1]) * scale) + legend

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    # COMPONENTS
    masters, places, cells, macros = {}, {}, [], []
    shadow_flops, active_flops, shadow_gates, active_gates, branches = [], [], [], [], {}
    for entry in section(text, "COMPONENTS", args.final_def):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            fail(f"cannot parse component: {' '.join(entry.split())[:120]}")
        name, master, x, y, _ = match.groups()
        x, y = int(x) / units, int(y) / units
        masters[name], places[name] = master, (x, y)
        plain = name.replace("\\", "")
        if master.startswith("fakeregfile"):
            if master not in sizes:
                fail(f"no SIZE for {master} in {' '.join(args.lefs)}")
            macros.append((x, y, *sizes[master]))
        elif master.startswith(("DECAP", "FILLER", "TAPCELL")) or name.startswith(("FILLER_", "TAP_", "PHY_")):
            continue
        elif match := SHADOW_FLOP.match(plain):
            shadow_flops.append((x, y, curve_of(match)))
        elif match := ACTIVE_FLOP.match(plain):
            active_flops.append((x, y, curve_of(match)))
        elif match := SHADOW_GATE.match(plain):
            shadow_gates.append((x, y, curve_of(match)))
        elif match := ACTIVE_GATE.match(plain):
            active_gates.append((x, y, curve_of(match)))
        elif match := BRANCH.match(plain):
            branches[name] = CURVE_COLOURS[curve_of(match)] if match.group(1) else "black"
        else:
            cells.append((x, y))
    if not shadow_gates:
        fail(f"{args.final_def} holds no register file shadow gate")

    # NETS
    loads, outputs, clock_nets = {}, {}, set()
    if branches:
        for entry in section(text, "NETS", args.final_def):
            head = entry.split("+", 1)[0].split(None, 2)
            if len(head) < 2 or head[0] != "-":
                continue
            net = head[1]
            loads[net] = CONNECTION.findall(head[2]) if len(head) > 2 else []
            if re.search(r"\+\s+USE\s+CLOCK", entry):
                clock_nets.add(net)
            for instance, pin in loads[net]:
                if pin == "Y":
                    outputs[instance] = net

    # The tree builder hangs a tree of its own below each branch, so its
    # buffers are walked down until the gates are reached.
    reached, edges, tree_buffers = {}, {}, []
    for branch in branches:
        gates, pending, seen = [], [(branch, outputs.get(branch))], set()
        while pending:
            driver, net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master = masters.get(instance, "")
                if master.startswith("ICG") and pin == "CLK":
                    gates.append(instance)
                    edges.setdefault(branch, []).append((driver, instance))
                elif master.startswith("BUF") and pin == "A" and outputs.get(instance) in clock_nets:
                    pending.append((instance, outputs[instance]))
                    edges.setdefault(branch, []).append((driver, instance))
                    tree_buffers.append(instance)
        reached[branch] = gates

    # RECOVERY
    changed = {}
    if args.recovery:
        try:
            rows = open(args.recovery).read().splitlines()
        except OSError as error:
            fail(str(error))
        if not rows or rows[0].split("\t")[:3] != ["instance", "old_master", "new_master"]:
            fail(f"{args.recovery} has no header of instance, old_master, new_master")
        for number, row in enumerate(rows[1:], 2):
            fields = row.split("\t")
            if len(fields) < 3 or fields[0] not in places:
                fail(f"{args.recovery}:{number}: not a changed cell of {args.final_def}")
            old, new = fields[1], fields[2]
            vt_moved = old.endswith("_SL") and new.endswith("_L")
            sized = old.split("_ASAP7")[0] != new.split("_ASAP7")[0]
            changed[fields[0]] = "both" if vt_moved and sized else "vt" if vt_moved else "size"
        if not changed:
            fail(f"{args.recovery} lists no cell")

    # DRAWING
    commands = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0 0 {args.width} {height}",
                "stroke none fill #d0d0d0"]
    for x, y in cells:
        px, py = point(x, y)
        commands.append(f"rectangle {px:.1f} {py - 1:.1f} {px + 1:.1f} {py:.1f}")
    for x, y, w, h in macros:
        left, top = point(x, y + h)
        right, bottom = point(x + w, y)
        commands.append(f"fill #e8e0c8 stroke #806040 rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
    commands.append("stroke none fill-opacity 0.6")
    for x, y, curve in shadow_flops:
        px, py = point(x, y)
        commands.append(f"fill {CURVE_COLOURS[curve]} rectangle {px:.1f} {py - 1.5:.1f} {px + 1.5:.1f} {py:.1f}")
    commands.append("fill-opacity 1 fill none stroke-width 0.7 stroke-opacity 0.6")
    for x, y, curve in active_flops:
        px, py = point(x, y)
        commands.append(f"stroke {CURVE_COLOURS[curve]} rectangle {px:.1f} {py - 2.5:.1f} {px + 2.5:.1f} {py:.1f}")

    # Recovered cells
    for kind, colour in RECOVERY_COLOURS.items() if changed else []:
        commands.append(f"stroke none fill {colour}")
        for name, cell_kind in changed.items():
            if cell_kind == kind:
                px, py = point(*places[name])
                commands.append(f"rectangle {px - 1:.1f} {py - 2:.1f} {px + 1:.1f} {py:.1f}")

    # Branch lines, or active gate to shadow centroid
    commands.append("stroke-width 0.6 stroke-opacity 0.7")
    for branch, gates in reached.items():
        bx, by = point(*places[branch])
        if args.tree:
            for driver, load in edges.get(branch, []):
                dx, dy = point(*places[driver])
                lx, ly = point(*places[load])
                commands.append(f"stroke {branches[branch]} line {dx:.1f} {dy:.1f} {lx:.1f} {ly:.1f}")
            continue
        for gate in gates:
            gx, gy = point(*places[gate])
            commands.append(f"stroke {branches[branch]} line {bx:.1f} {by:.1f} {gx:.1f} {gy:.1f}")
    if not branches:
        commands.append("stroke-width 1.5 stroke-opacity 1")
        for curve, colour in enumerate(CURVE_COLOURS):
            members = [(x, y) for x, y, gate_curve in shadow_gates if gate_curve == curve]
            if not members:
                continue
            cx, cy = point(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            commands.append(f"stroke {colour} line {cx - 6:.1f} {cy:.1f} {cx + 6:.1f} {cy:.1f}")
            commands.append(f"line {cx:.1f} {cy - 6:.1f} {cx:.1f} {cy + 6:.1f}")
            for x, y, gate_curve in active_gates:
                if gate_curve == curve:
                    gx, gy = point(x, y)
                    commands.append(f"line {gx:.1f} {gy:.1f} {cx:.1f} {cy:.1f}")
    commands.append("stroke-opacity 1 stroke-width 1")

    # Gates and buffers
    def shape(kind, px, py, colour):
        if kind == "dot":
            return f"stroke #202020 stroke-width 0.5 fill {colour} circle {px:.1f},{py:.1f} {px + 2.2:.1f},{py:.1f}"
        if kind == "diamond":
            return (f"stroke black stroke-width 1 fill {colour} polygon {px:.1f},{py - 5:.1f} {px + 5:.1f},{py:.1f} "
                    f"{px:.1f},{py + 5:.1f} {px - 5:.1f},{py:.1f}")
        if kind == "circle":
            return f"stroke black stroke-width 1 fill {colour} circle {px:.1f},{py:.1f} {px + 6:.1f},{py:.1f}"
        if kind == "swatch":
            return f"stroke none fill {colour} rectangle {px - 4:.1f} {py - 4:.1f} {px + 4:.1f} {py + 4:.1f}"
        if kind == "cross":
            return (f"stroke {colour} stroke-width 1.5 line {px - 6:.1f} {py:.1f} {px + 6:.1f} {py:.1f} "
                    f"line {px:.1f} {py - 6:.1f} {px:.1f} {py + 6:.1f}")
        if kind == "buffer":
            return (f"stroke white stroke-width 0.5 fill {colour} polygon {px - 3.5:.1f},{py + 3:.1f} "
                    f"{px + 3.5:.1f},{py + 3:.1f} {px:.1f},{py - 3.5:.1f}")
        if kind == "square":
            return f"stroke none fill {colour} rectangle {px - 2:.1f} {py - 2:.1f} {px + 2:.1f} {py + 2:.1f}"
        return f"stroke {colour} fill none rectangle {px - 2.5:.1f} {py - 2.5:.1f} {px + 2.5:.1f} {py + 2.5:.1f}"

    for x, y, curve in shadow_gates:
        commands.append(shape("dot", *point(x, y), CURVE_COLOURS[curve]))
    for x, y, curve in active_gates:
        commands.append(shape("diamond", *point(x, y), CURVE_COLOURS[curve]))
    for gates in reached.values():
        for gate in gates:
            plain = gate.replace("\\", "")
            if not SHADOW_GATE.match(plain) and not ACTIVE_GATE.match(plain):
                commands.append(shape("dot", *point(*places[gate]), "black"))
    if args.tree:
        for buffer in tree_buffers:
            commands.append(shape("buffer", *point(*places[buffer]), "black"))
    for branch, colour in branches.items():
        commands.append(shape("circle", *point(*places[branch]), colour))

    # Legend
    label = layout_label(args.final_def, args.layouts).replace("\\", "").replace('"', "'")
    commands += [f"stroke none fill #f4f4f4 rectangle 0 0 {args.width} {legend - 4}",
                 "font DejaVu-Sans font-size 14", f'fill black text 8,{LEGEND / 2 + 1:.0f} "{label}"', "font-size 12"]
    keys = [("swatch", colour, f"curve {curve}") for curve, colour in enumerate(CURVE_COLOURS)]
    keys += [("square", "#505050", "shadow flop"), ("hollow", "#505050", "active flop"),
             ("dot", "#505050", "shadow gate"), ("diamond", "#505050", "active gate or copy"),
             ("circle", "#505050", "branch buffer")]
    if not branches:
        keys.append(("cross", "#505050", "shadow gate centroid"))
    if args.tree:
        keys.append(("buffer", "black", "buffer below a branch"))
    if changed:
        keys += [("square", colour, RECOVERY_CAPTIONS[kind]) for kind, colour in RECOVERY_COLOURS.items()]
    start = max(200, 8 * len(label) + 40)
    x, y = start, (LEGEND - 4) / 2
    for kind, colour, caption in keys:
        if x + 24 + 7 * len(caption) > args.width and legend > LEGEND:
            x, y = start, y + 22
        commands.append(shape(kind, x, y, colour))
        commands.append(f'stroke none fill black text {x + 10:.0f},{y + 4:.0f} "{caption}"')
        x += 24 + 7 * len(caption)

    with open(args.out_mvg, "w") as out:
        out.write("\n".join(commands) + "\n")
    summary = ", ".join(f"{branch} {len(gates)} gates" for branch, gates in reached.items())
    print(f"branch image: {len(shadow_flops)} shadow flops, {len(active_flops)} active flops, "
          f"{len(shadow_gates)} shadow gates, {len(active_gates)} active gates and copies, "
          f"{len(branches)} branch buffers" + (f" ({summary})" if summary else ""))


if __name__ == "__main__":
    main()
