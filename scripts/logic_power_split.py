#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from bisect import bisect_right
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
sys.dont_write_bytecode = True
from cell_area_split import kind as clock_kind  # noqa: E402

MACRO = "fakeregfile"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CELL_COLUMNS = ["instance", "master", "class", "slack_ps", "clock", "root", "weaker", "slvt", "inputs", "outputs"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.01

REPAIR = re.compile(r"^(rebuffer|split|wire|load_slew|remap|input|output)\d+$|^(max)_\w+$")
SCAN_ENABLE = re.compile(r"^scan_en_(clone_)?buffer_")
SPARE = re.compile(r"^spare_g\d+_")
FAMILY = re.compile(r"^(.+?)x(?:\d|p\d)")

CLOCK_GROUPS = [
    ("main tree, feeder and macro buffers", ["clock: main tree", "clock: feeder and macro buffers"]),
    ("branch buffers and the trees below them", ["clock: branch buffers", "clock: under branches"]),
    ("gates and their copies", ["clock: register file active gates", "clock: register file shadow gates",
                                "clock: other gates"]),
    ("trees below gate copies and other gates", ["clock: under gate copies", "clock: under other gates"]),
    ("pclk tree", ["clock: pclk tree"]),
]

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SLEW_VARIABLES = ("input_transition_time", "input_net_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)


def fail(message):
    sys.exit(f"FAIL logic power: {message}")


def mw(watts):
    return watts * 1e3


# INPUT TABLES

def open_lines(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_tsv(path, columns):
    rows = []
    with open_lines(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            rows.append((number, fields))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def pin_values(path, number, text):
    if text == "-":
        return {}
    values = {}
    for item in text.split(","):
        pin, _, value = item.partition(":")
        try:
            values[pin] = float(value)
        except ValueError:
            fail(f"{path}:{number}: pin value '{item}' not understood")
    return values


def read_cells(path):
    cells = {}
    for number, fields in read_tsv(path, CELL_COLUMNS):
        row = dict(zip(CELL_COLUMNS, fields))
        if row["class"] not in ("clock", "register", "combinational"):
            fail(f"{path}:{number}: class '{row['class']}' not known")
        if row["slack_ps"] != "untimed":
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path}:{number}: slack '{row['slack_ps']}' not understood")
        if row["class"] == "register" and row["clock"] not in ("gated", "free-running"):
            fail(f"{path}:{number}: register clock '{row['clock']}' not understood")
        row["inputs"] = pin_values(path, number, row["inputs"])
        row["outputs"] = pin_values(path, number, row["outputs"])
        if row["instance"] in cells:
            fail(f"{path}:{number}: {row['instance']} twice")
        cells[row["instance"]] = row
    return cells


def read_power(path):
    power = {}
    for number, fields in read_tsv(path, POWER_COLUMNS):
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power values not understood")
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} twice")
        power[fields[0]] = (fields[1], *values)
    return power


def read_figures(path):
    try:
        figures = json.load(open_lines(path)).get("figures", {})
    except ValueError as error:
        fail(f"{path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


# Sign-off's activity file sets one pin a line, then applies them in a loop,
# which is not read.
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    densities = {}
    with open_lines(path) as lines:
        for line in lines:
            match = pattern.match(line.rstrip("\n"))
            if match:
                try:
                    densities[match.group(1).replace("\\", "")] = float(match.group(2))
                except ValueError:
                    fail(f"{path}: density not understood: {line.strip()[:120]}")
            elif line.startswith("foreach "):
                break
            else:
                fail(f"{path}: line not understood: {line.strip()[:120]}")
    if not densities:
        fail(f"{path} sets no activity")
    return densities


def hold_cell_count(def_path):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "hold_cells.py"), def_path],
                            capture_output=True, text=True)
    match = re.search(r"^FIGURE hold_cells (\d+) of", result.stdout, re.M)
    if result.returncode or not match:
        fail(f"hold cell count of {def_path} failed: {(result.stdout + result.stderr).strip()[-300:]}")
    return int(match.group(1))


# LIBERTY

# A simple attribute may end at the line's end without a semicolon.
ITEM = re.compile(r'\s*(?:/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
                  r'|(\w+)\s*\(((?:[^;"]|"[^"]*")*)\)\s*;)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text, position, group, path):
    while True:
        match = ITEM.match(text, position)
        if not match:
            fail(f"{path}: Liberty text not understood: {text[position:position + 80].strip()}")
        position = match.end()
        if match.group(1):
            child = Group(match.group(1), match.group(2).strip().strip('"'))
            position = parse_group(text, position, child, path)
            group.groups.append(child)
        elif match.group(3):
            return position
        elif match.group(4):
            group.attributes[match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            group.attributes[match.group(6)] = match.group(7)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, group, templates, path):
        variables = templates.get(group.name)
        if variables is None:
            fail(f"{path}: power table template {group.name} not found")
        self.axes = []
        for index, variable in enumerate(variables, 1):
            if variable in SLEW_VARIABLES:
                self.axes.append("slew")
            elif variable in LOAD_VARIABLES:
                self.axes.append("load")
            else:
                fail(f"{path}: power table variable {variable} not handled")
            if f"index_{index}" not in group.attributes:
                fail(f"{path}: power table {group.name} without index_{index}")
        self.index = [numbers(group.attributes[f"index_{i}"]) for i in range(1, len(variables) + 1)]
        self.values = numbers(group.attributes.get("values", ""))
        size = 1
        for index in self.index:
            size *= len(index)
        if len(self.values) != size:
            fail(f"{path}: power table with {len(self.values)} values for {size} points")

    # Linear between the table's points, held at its edges
    def at(self, slew, load):
        def place(axis, value):
            points = self.index[axis]
            value = min(max(value, points[0]), points[-1])
            upper = min(max(bisect_right(points, value), 1), len(points) - 1)
            lower = upper - 1
            span = points[upper] - points[lower]
            return lower, upper, (value - points[lower]) / span if span else 0.0

        coordinates = [slew if axis == "slew" else load for axis in self.axes]
        if len(self.index) == 1:
            lower, upper, t = place(0, coordinates[0])
            return self.values[lower] * (1 - t) + self.values[upper] * t
        row0, row1, t = place(0, coordinates[0])
        col0, col1, u = place(1, coordinates[1])
        width = len(self.index[1])

        def value(row, column):
            return self.values[row * width + column]

        return (value(row0, col0) * (1 - t) * (1 - u) + value(row0, col1) * (1 - t) * u
                + value(row1, col0) * t * (1 - u) + value(row1, col1) * t * u)


class LibertyCell:
    def __init__(self, group, templates, path):
        self.name = group.name
        self.capacitance = {}
        self.arcs = []
        for pin in group.find("pin"):
            if pin.attributes.get("direction") == "input":
                if "capacitance" not in pin.attributes:
                    fail(f"{path}: {self.name}/{pin.name} has no capacitance")
                self.capacitance[pin.name] = float(pin.attributes["capacitance"])
            for power in pin.find("internal_power"):
                related = power.attributes.get("related_pin", pin.name)
                tables = [Table(table, templates, path) for table in power.groups
                          if table.kind in ("rise_power", "fall_power", "power")]
                self.arcs.append((pin.name, related, tables))
        # Leakage without a condition, else the mean over the states given
        states = defaultdict(float)
        for leakage in group.find("leakage_power"):
            states[leakage.attributes.get("when", "")] += float(leakage.attributes["value"])
        if "" in states:
            self.leakage = states[""]
        elif states:
            self.leakage = sum(states.values()) / len(states)
        else:
            fail(f"{path}: {self.name} has no leakage")

    # Internal energy a transition, each arc weighted by its input's rate
    def energy(self, slews, loads, weights):
        total = 0.0
        for pin, related, tables in self.arcs:
            weight = weights.get(related, 0.0)
            if weight:
                slew = slews.get(related, slews.get(pin, 0.0))
                total += weight * sum(table.at(slew, loads.get(pin, 0.0)) for table in tables)
        return total


class Liberty:
    def __init__(self, directory, masters):
        self.cells = {}
        wanted = defaultdict(set)
        for master in masters:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if not match or match.group(1) not in VT_LIBRARIES:
                fail(f"no threshold in the name {master}")
            wanted[VT_LIBRARIES[match.group(1)]].add(master)
        units = set()
        for vt, names in wanted.items():
            for group in LIBERTY_GROUPS:
                paths = glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
                if len(paths) != 1:
                    fail(f"{len(paths)} TT Liberty files for {group} {vt} in {directory}")
                units.add(self.read(paths[0], names))
        if len(units) != 1:
            fail(f"TT Liberty files differ in units or voltage: {sorted(units)}")
        self.voltage = units.pop()[2]
        missing = sorted(set(masters) - set(self.cells))
        if missing:
            fail(f"no TT Liberty cell for {', '.join(missing[:5])}")

    def read(self, path, names):
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            fail(f"{path} has no cells")
        header = text[:starts[0][0]]
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
        power_unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', header)
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", header)
        if not (load_unit and power_unit and voltage) or load_unit.group(1) != "ff":
            fail(f"{path}: capacitive_load_unit (1,ff), leakage_power_unit or nom_voltage not found")
        templates = {}
        for match in re.finditer(r"(?:lu_table|power_lut)_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
            variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", match.group(2))
            templates[match.group(1)] = variables
        for start, name in starts:
            if name in names:
                opening = text.index("{", start) + 1
                group = Group("cell", name)
                parse_group(text, opening, group, path)
                self.cells[name] = LibertyCell(group, templates, path)
        return (load_unit.group(1), power_unit.group(1), float(voltage.group(1)))


# What a cell would draw as another master, as (internal, switching,
# leakage) saved in W. Internal power scales with the internal energy of the
# two masters' tables at the instance's own input slews and output loads,
# each arc weighted by its input's rate. Switching falls with the input pins'
# capacitance at their own rates, in the drivers' share of the table.
# Leakage scales with the masters' leakage.
def saving(liberty, name, row, power, densities, target):
    old = liberty.cells[row["master"]]
    new = liberty.cells[target]
    weights = {}
    for pin in row["inputs"]:
        key = f"{name}.{pin}"
        if key not in densities:
            fail(f"no activity for {key}")
        weights[pin] = densities[key]
    if not any(weights.values()):
        weights = {pin: 1.0 for pin in row["inputs"]}
    old_energy = old.energy(row["inputs"], row["outputs"], weights)
    new_energy = new.energy(row["inputs"], row["outputs"], weights)
    internal = power[1] * (1 - new_energy / old_energy) if old_energy > 0 else 0.0
    switching = 0.0
    for pin in row["inputs"]:
        if pin not in old.capacitance or pin not in new.capacitance:
            fail(f"{row['master']} and {target} differ at pin {pin}")
        delta = (old.capacitance[pin] - new.capacitance[pin]) * 1e-15
        switching += 0.5 * delta * liberty.voltage ** 2 * densities[f"{name}.{pin}"]
    leakage = power[3] * (1 - new.leakage / old.leakage) if old.leakage > 0 else 0.0
    return internal, switching, leakage


def lvt(master):
    return re.sub(r"_SL$", "_L", master)


# CLASSES

# As scripts/hold_cells.py counts them, which main() checks on the DEF
def hold_cell(name, short):
    return short.startswith("HB") or (name.startswith("hold") and short.startswith("BUF"))


def classify(name, row):
    master = row["master"]
    short = master.split("_ASAP7")[0]
    if row["class"] == "clock":
        if row["root"] == "pclk":
            return "clock: pclk tree"
        label = clock_kind(name, master)
        # The SRAMs' clock buffers carry no tree builder's name.
        return label if label.startswith("clock") else "clock: feeder and macro buffers"
    # Spare flops are clocked and scanned like any register, but serve no
    # function until an ECO takes them.
    if SPARE.match(name):
        return "spare: flops" if row["class"] == "register" else "spare: gates and ties"
    if row["class"] == "register":
        return f"register: {short}, {row['clock']}"
    if hold_cell(name, short):
        return "hold cells"
    match = REPAIR.match(name)
    if match:
        return f"repair: {match.group(1) or match.group(2)}"
    if SCAN_ENABLE.match(name):
        return "scan enable tree"
    family = FAMILY.match(short)
    return f"logic: {family.group(1) if family else short}"


def main():
    parser = argparse.ArgumentParser(description="Logic power of a layout by class, from sign-off's power table.")
    parser.add_argument("--cells", required=True, help="the layout tool's cell table")
    parser.add_argument("--instances", required=True, help="sign-off's power by instance")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the hold cell count")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--margin", type=float, default=55.0, help="setup slack kept by the recovery, ps")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    power = read_power(args.instances)
    figures = read_figures(args.report)

    # MATCH

    logic = {}
    for name, entry in power.items():
        if entry[0].startswith(MACRO):
            continue
        if entry[0].startswith(PHYSICAL):
            if entry[4] != 0.0:
                fail(f"{name} ({entry[0]}) draws {entry[4]} W")
            continue
        if name not in cells:
            fail(f"{name} ({entry[0]}) is in the power table but not in the cell table")
        if entry[0] != cells[name]["master"]:
            fail(f"{name} is {entry[0]} in the power table and {cells[name]['master']} in the cell table")
        logic[name] = entry
    missing = sorted(set(cells) - set(logic))
    if missing:
        fail(f"{len(missing)} cells not in the power table, first {', '.join(missing[:3])}")

    # BY CLASS

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kinds = defaultdict(float)
    for name, row in cells.items():
        label = classify(name, row)
        entry = classes[label]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += logic[name][index + 1]
        kinds[row["class"]] += logic[name][4]

    holds = classes["hold cells"][0]
    counted = hold_cell_count(args.def_path)
    if holds != counted:
        fail(f"{holds} hold cells here, {counted} by hold_cells.py on {args.def_path}")

    total = sum(entry[4] for entry in classes.values())
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]

    def line(label, entries):
        count = sum(entry[0] for entry in entries)
        parts = [mw(sum(entry[index] for entry in entries)) for index in range(1, 5)]
        print(f"  {label:46s} {count:6d} {parts[0]:9.3f} {parts[1]:9.3f} {parts[2]:9.3f} {parts[3]:9.3f}")

    print(f"Logic power in the workload window by class, mW ({args.instances})")
    print(f"  {'class':46s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for group, labels in CLOCK_GROUPS:
        print(f" clock, {group}")
        for label in labels:
            if label in classes:
                line(label, [classes[label]])
    line("clock cells", [entry for label, entry in classes.items() if label.startswith("clock")])
    print(" registers")
    for label in sorted(label for label in classes if label.startswith("register")):
        line(label, [classes[label]])
    for clock in ("gated", "free-running"):
        line(f"registers, {clock}", [entry for label, entry in classes.items()
                                     if label.startswith("register") and label.endswith(clock)])
    line("registers", [entry for label, entry in classes.items() if label.startswith("register")])
    print(" hold, repair and scan enable cells")
    for label in ["hold cells", "scan enable tree"] + sorted(label for label in classes if label.startswith("repair")):
        if label in classes:
            line(label, [classes[label]])
    spares = sorted(label for label in classes if label.startswith("spare"))
    if spares:
        print(" spare cells")
        for label in spares:
            line(label, [classes[label]])
        line("spare cells", [classes[label] for label in spares])
    print(" other logic by cell type")
    rest = sorted((label for label in classes if label.startswith("logic")), key=lambda label: -classes[label][4])
    for label in rest:
        line(label, [classes[label]])
    line("other logic", [classes[label] for label in rest])
    line("all logic", list(classes.values()))

    print(f"Sign-off (report.json): power less macros {signoff_logic:.3f} mW, here {mw(total):.3f} mW")
    if abs(mw(total) - signoff_logic) > TOLERANCE_MW:
        fail(f"the classes add to {mw(total):.3f} mW, sign-off's logic power is {signoff_logic:.3f} mW")
    for kind, figure in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw")):
        print(f"Sign-off {figure} {figures[figure]:.3f}, {kind} cells here {mw(kinds[kind]):.3f}")
        if abs(mw(kinds[kind]) - figures[figure]) > TOLERANCE_MW:
            fail(f"{kind} cells draw {mw(kinds[kind]):.3f} mW here, sign-off's {figure} is {figures[figure]:.3f}")
    print(f"Hold cells: {holds}, as hold_cells.py counts them in {args.def_path}")

    # COMBINATIONAL CELLS BY SLACK

    margin = args.margin
    groups = defaultdict(list)
    above = []
    for name, row in cells.items():
        if row["class"] != "combinational":
            continue
        slack = row["slack_ps"]
        if slack == "untimed":
            groups["untimed"].append(name)
        elif slack < margin:
            groups[f"under {margin:g} ps"].append(name)
        else:
            above.append(name)
            size = "with a weaker master" if row["weaker"] != "-" else "smallest size already"
            groups[f"{size}, {'SLVT' if row['slvt'] == 'yes' else 'LVT'}"].append(name)

    def power_line(label, names):
        print(f"  {label:46s} {len(names):6d} {mw(sum(logic[name][4] for name in names)):9.3f}")

    print(f"Combinational cells by worst setup slack (slow corner, function and shift modes), mW")
    for label in ("untimed", f"under {margin:g} ps"):
        power_line(label, groups[label])
    power_line(f"{margin:g} ps and over", above)
    for label in ("with a weaker master, LVT", "with a weaker master, SLVT",
                  "smallest size already, LVT", "smallest size already, SLVT"):
        power_line(f"  {label}", groups[label])

    # ESTIMATE

    moves = {
        "size down one step": {},
        "SLVT to LVT at the same size": {},
        "both, where a cell allows": {},
    }
    for name in above:
        row = cells[name]
        weaker = row["weaker"] if row["weaker"] != "-" else None
        slvt = row["slvt"] == "yes"
        if weaker:
            moves["size down one step"][name] = weaker
        if slvt:
            moves["SLVT to LVT at the same size"][name] = lvt(row["master"])
        if weaker or slvt:
            target = weaker or row["master"]
            moves["both, where a cell allows"][name] = lvt(target) if slvt else target
    masters = {cells[name]["master"] for name in above}
    masters |= {target for move in moves.values() for target in move.values()}
    liberty = Liberty(args.liberty, masters)
    densities = read_activity(args.activity)

    print(f"Estimate for the cells at {margin:g} ps and over, mW saved (TT Liberty, sign-off's activity)")
    print(f"  {'move':46s} {'cells':>6s} {'now':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    savings = {}
    both = {}
    for label, move in moves.items():
        parts = [0.0, 0.0, 0.0]
        for name, target in move.items():
            cell_saving = saving(liberty, name, cells[name], logic[name], densities, target)
            if label.startswith("both"):
                both[name] = sum(cell_saving)
            for index, value in enumerate(cell_saving):
                parts[index] += value
        now = mw(sum(logic[name][4] for name in move))
        savings[label] = mw(sum(parts))
        print(f"  {label:46s} {len(move):6d} {now:9.3f} {mw(parts[0]):9.3f} {mw(parts[1]):9.3f} "
              f"{mw(parts[2]):9.3f} {savings[label]:9.3f}")

    # Slack bands of the cells that can move at all
    edges = [margin + offset for offset in (0, 20, 50, 100, 200)] + [float("inf")]
    print(f"Cells that can move, by worst setup slack, mW")
    print(f"  {'slack, ps':46s} {'cells':>6s} {'now':>9s} {'saved':>9s}")
    for low, high in zip(edges, edges[1:]):
        names = [name for name in both if low <= cells[name]["slack_ps"] < high]
        label = f"{low:g} to {high:g}" if high != float("inf") else f"{low:g} and over"
        print(f"  {label:46s} {len(names):6d} {mw(sum(logic[name][4] for name in names)):9.3f} "
              f"{mw(sum(both[name] for name in names)):9.3f}")

    print(f"FIGURE logic_power_mw {mw(total):.3f}")
    print(f"FIGURE combinational_over_margin_mw {mw(sum(logic[name][4] for name in above)):.3f}")
    print(f"FIGURE size_down_saving_mw {savings['size down one step']:.3f}")
    print(f"FIGURE slvt_to_lvt_saving_mw {savings['SLVT to LVT at the same size']:.3f}")


if __name__ == "__main__":
    main()
