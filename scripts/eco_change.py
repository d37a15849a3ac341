#!/usr/bin/env python3
"""Gate-level change from one netlist to the next, for a functional ECO.

usage: eco_change.py OLD_NETLIST NEW_NETLIST OUT_TCL LEF...
"""

import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ANONYMOUS = re.compile(r"^_\d+_$")


def fail(message):
    sys.exit(f"eco_change: {message}")


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = direction
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(pins)})
    if not cells:
        fail(f"no cells read from {path}")
    return ports, cells


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL)", master) is not None


def is_gate(master):
    return master.startswith("ICG")


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[-1])
    old_path, new_path, out_path = sys.argv[1:4]
    outputs = output_pins(sys.argv[4:])
    _, old_cells = read_netlist(old_path)
    new_ports, new_cells = read_netlist(new_path)

    # DRIVERS
    driver = {}
    for name, (master, pins) in new_cells.items():
        if master not in outputs:
            fail(f"{name}: no LEF for {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driver[net] = (name, pin)

    # NEW SEQUENTIAL CELLS
    added = [name for name, (master, _) in new_cells.items()
             if (is_register(master) or is_gate(master)) and name not in old_cells]
    if not added:
        fail("the new netlist has no register or clock gate that the old one lacks")
    added_set = set(added)

    # CONES
    # A cone ends at a port, at a cell of the old netlist, or at a new
    # register or gate. Clock, scan enable and tie-off pins are the ECO
    # script's own work.
    copied = {}
    boundary = {}
    stack = []
    for name in added:
        master, pins = new_cells[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin in ("CLK", "SE"):
                continue
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_ports:
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            fail(f"net {net} has no driver in the new netlist")
        name, pin = driver[net]
        master, pins = new_cells[name]
        if name in added_set:
            continue
        if name in old_cells and not ANONYMOUS.match(name):
            boundary[net] = ("cell", name, pin)
            continue
        if not ANONYMOUS.match(name) or is_register(master) or is_gate(master) or master.startswith("fake"):
            fail(f"{name} ({master}) drives a new cone but is neither new nor in the old netlist")
        copied[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # OLD REGISTERS THAT READ NEW ONES
    # Their next state changed through the new cells, and the ECO script
    # patches each of them by hand.
    reaches = {}

    def reads_new(net, depth=0):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        if net in new_ports or net not in driver:
            return False
        name, _ = driver[net]
        master, pins = new_cells[name]
        if name in added_set:
            result = True
        elif is_register(master) or is_gate(master) or master.startswith("fake") or not ANONYMOUS.match(name):
            result = False
        else:
            result = any(reads_new(input_net, depth + 1) for input_pin, input_net in pins.items()
                         if input_pin not in outputs[master])
        reaches[net] = result
        return result

    sys.setrecursionlimit(100000)
    changed = []
    for name, (master, pins) in sorted(new_cells.items()):
        if name in added_set or name not in old_cells or ANONYMOUS.match(name):
            continue
        if not (is_register(master) or is_gate(master)):
            continue
        for pin, net in pins.items():
            if pin in outputs[master] or pin in ("CLK", "SE"):
                continue
            if reads_new(net):
                changed.append(f"{name}/{pin}")

    # TCL
    with open(out_path, "w") as out:
        out.write(f"# Written by scripts/eco_change.py from {old_path} and {new_path}.\n\n")
        out.write("# new registers and clock gates: name master {pin net ...}\n")
        out.write("set eco_sequential {\n")
        for name in sorted(added):
            master, pins = new_cells[name]
            out.write(f"  {{{{{name}}} {master} {{{format_pins(pins)}}}}}\n")
        out.write("}\n\n# copied gates: name master {pin net ...}\n")
        out.write("set eco_gates {\n")
        for name in sorted(copied):
            master, pins = copied[name]
            out.write(f"  {{{name} {master} {{{format_pins(pins)}}}}}\n")
        out.write("}\n\n# nets from the frozen layout: net kind instance pin\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            out.write(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        out.write("}\n\n# old registers and gates whose next state reads new cells\n")
        out.write("set eco_changed {\n")
        for item in changed:
            out.write(f"  {{{item}}}\n")
        out.write("}\n")

    print(f"eco_change: {len(added)} new registers and gates, {len(copied)} gates copied, "
          f"{len(boundary)} nets from the frozen layout, {len(changed)} old pins reading new cells")


def format_pins(pins):
    return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))


if __name__ == "__main__":
    main()
