#!/usr/bin/env python3
"""Gate-level change between a routed netlist and a new synthesis.

usage: eco_derive.py OLD_NETLIST NEW_NETLIST REPORT LIBERTY...

Lists the registers that the new netlist adds, their D cones back to nets
that both netlists have (register outputs and ports), and the registers of
both whose next state differs. The last list comes from simulation in
function mode (scan_en low): every register, macro output and input port
takes random values, and the 14 command address bits run through all their
values once in every round, so that each register word's decode is hit.
Simulation can miss a difference; equivalence of the final netlist with the
new synthesis is the proof.
"""

import gzip
import random
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ADDRESS = re.compile(r"^u_register_file\.command_address\[(\d+)\]$")
ADDRESS_BITS = 14
ROUNDS = 16
HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    sys.exit(f"FAIL eco derive: {message}")


# LIBERTY

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            body = text[cell.end():text.find("\n  cell (", cell.end()) % (len(text) + 1)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                attributes = pin.group(2).replace('"', "")
                function = re.search(r"function\s*:\s*([^;]+);", attributes)
                if function and "direction : output" in attributes:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1).strip()
    if not functions:
        fail("no cell functions read from the Liberty files")
    return functions


def python_expression(function):
    """Liberty's !, * and + as Python on bit vectors, with ONES for all ones."""
    text = function.replace("*", "&").replace("+", "|")
    result = ""
    index = 0
    while index < len(text):
        if text[index] != "!":
            result += text[index]
            index += 1
            continue
        start = index + 1
        while text[start] == " ":
            start += 1
        if text[start] == "(":
            depth = 0
            end = start
            while True:
                depth += {"(": 1, ")": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            result += "(ONES^" + python_expression(text[start:end + 1]) + ")"
            index = end + 1
        else:
            name = re.match(r"\w+", text[start:]).group(0)
            result += f"(ONES^{name})"
            index = start + len(name)
    return result


# NETLIST

class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        for master, name, pins in CELL.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(pins)}
            for pin, nets in BUS_PIN.findall(pins):
                bits = [net.strip().lstrip("\\").strip() for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            self.cells[name.lstrip("\\")] = (master, connections)
        if not self.cells:
            fail(f"no cells read from {path}")
        unknown = sorted({master for master, _ in self.cells.values()
                          if master not in functions and not master.startswith("fake")
                          and not master.startswith(("TAPCELL", "FILLER", "DECAP"))})
        if unknown:
            fail(f"{path}: no Liberty function for {', '.join(unknown[:5])}")
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in functions.get(master, {}) or (master.startswith("fake") and pin.startswith("rdata_out")):
                    self.driver[net] = (name, pin)

    @staticmethod
    def register_name(name):
        return re.sub(r"\$.*", "", name)

    def registers(self):
        return {self.register_name(name): name for name, (master, _) in self.cells.items()
                if master.startswith(("DFF", "SDF"))}

    def gates(self):
        return {name: name for name, (master, _) in self.cells.items() if master.startswith("ICG")}

    def evaluate(self, width, value_of):
        ones = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": ones}
        for port in self.ports:
            values[port] = value_of(port)
        for name, (master, pins) in self.cells.items():
            if master.startswith(("DFF", "SDF")):
                state = value_of(self.register_name(name))
                for pin, net in pins.items():
                    if pin == "QN":
                        values[net] = ones ^ state
                    elif pin == "Q":
                        values[net] = state
            elif master.startswith("TIELO"):
                values[pins["L"]] = 0
            elif master.startswith("TIEHI"):
                values[pins["H"]] = ones
            elif master.startswith(("ICG", "fake")):
                for pin, net in pins.items():
                    if pin in self.functions.get(master, {}) or pin.startswith("rdata_out"):
                        values[net] = value_of(f"{name}/{pin}")
        logic = [name for name, (master, _) in self.cells.items()
                 if master in self.functions and not master.startswith(("DFF", "SDF", "ICG", "TIE"))]
        for name in logic:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin not in self.functions[master] and net and net not in self.driver and net not in values:
                    values[net] = value_of(f"free:{net}")
        code = {}
        while logic:
            waiting = []
            for name in logic:
                master, pins = self.cells[name]
                inputs = {"ONES": ones}
                ready = True
                for pin, net in pins.items():
                    if pin in self.functions[master]:
                        continue
                    if net not in values:
                        ready = False
                        break
                    inputs[pin] = values[net]
                if not ready:
                    waiting.append(name)
                    continue
                if master not in code:
                    code[master] = {pin: compile(python_expression(function), master, "eval")
                                    for pin, function in self.functions[master].items()}
                for pin, compiled in code[master].items():
                    if pins.get(pin):
                        values[pins[pin]] = eval(compiled, inputs)
            if len(waiting) == len(logic):
                fail(f"a loop or an undriven input stops evaluation at {waiting[:3]}")
            logic = waiting
        return values

    def next_states(self, values):
        """Next state of each register (function mode) and enable of each gate."""
        states = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(("DFF", "SDF")):
                states[self.register_name(name)] = values.get(pins.get("D"))
            elif master.startswith("ICG"):
                states[name + "/ENA"] = values.get(pins.get("ENA"))
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if not pin.startswith(("rdata_out", "rclk", "wclk")):
                        states[f"{name}/{pin}"] = values.get(net)
        for port, direction in self.ports.items():
            if direction == "output":
                states["port " + port] = values.get(port)
        return states


# CONES

def cone(netlist, net, shared, lines, seen, depth=0):
    if net in seen:
        return
    seen.add(net)
    if net in shared or net in netlist.ports or net not in netlist.driver:
        lines.append(f"{'  ' * depth}{shared.get(net, net)}")
        return
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    if master.startswith(("DFF", "SDF", "ICG", "fake")):
        lines.append(f"{'  ' * depth}{net}  ({netlist.register_name(name)}/{pin})")
        return
    inputs = {p: n for p, n in pins.items() if p not in netlist.functions[master]}
    lines.append(f"{'  ' * depth}{net} = {master.split('_')[0]}("
                 + ", ".join(f"{p}={n}" for p, n in sorted(inputs.items())) + ")")
    for input_net in inputs.values():
        cone(netlist, input_net, shared, lines, seen, depth + 1)


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[2])
    old_path, new_path, report_path = sys.argv[1:4]
    functions = read_functions(sys.argv[4:])
    old = Netlist(old_path, functions)
    new = Netlist(new_path, functions)

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    spare = sorted(name for name in set(old_registers) - set(new_registers) if name.startswith("spare_"))
    dropped = sorted(name for name in set(old_registers) - set(new_registers) if not name.startswith("spare_"))

    # Nets that both netlists have: the outputs of registers they share.
    shared = {}
    for name in set(new_registers) & set(old_registers):
        master, pins = new.cells[new_registers[name]]
        shared.update({net: f"{name}/{pin}" for pin, net in pins.items() if pin in ("Q", "QN")})

    # SIMULATION
    width = 1 << ADDRESS_BITS
    address_values = {bit: sum(1 << i for i in range(width) if (i >> bit) & 1) for bit in range(ADDRESS_BITS)}
    differing = {}
    compared = 0
    for round_number in range(ROUNDS):
        seeds = random.Random(round_number)
        cache = {}

        def value_of(key):
            match = ADDRESS.match(key)
            if match:
                return address_values[int(match.group(1))]
            if key in HELD_LOW:
                return 0
            if key not in cache:
                cache[key] = seeds.getrandbits(width)
            return cache[key]

        old_states = old.next_states(old.evaluate(width, value_of))
        new_states = new.next_states(new.evaluate(width, value_of))
        # The chains end on scan_out only after layout.
        for key in sorted(set(old_states) & set(new_states) - {f"port scan_out[{i}]" for i in range(16)}):
            if old_states[key] is None or new_states[key] is None:
                fail(f"{key}: no value in one netlist")
            compared += 1
            if old_states[key] != new_states[key]:
                difference = old_states[key] ^ new_states[key]
                differing.setdefault(key, 0)
                differing[key] += bin(difference).count("1")

    with open(report_path, "w") as report:
        report.write(f"Gate change from {old_path} to {new_path}\n")
        report.write(f"(written by scripts/eco_derive.py; {ROUNDS} rounds of {width} patterns)\n\n")
        report.write(f"New registers: {len(added)}\n")
        for name in added:
            report.write(f"  {name} ({new.cells[new_registers[name]][0]})\n")
        report.write(f"\nRegisters of the old netlist that the new one lacks, spares aside: {len(dropped)}\n")
        for name in dropped:
            report.write(f"  {name}\n")
        report.write(f"Spare registers: {len(spare)}\n")
        report.write("\nD cones of the new registers, back to nets that both netlists have\n")
        for name in added:
            master, pins = new.cells[new_registers[name]]
            lines = []
            cone(new, pins["D"], shared, lines, set())
            report.write(f"\n{name}/D\n")
            report.write("".join(f"  {line}\n" for line in lines))
        report.write(f"\nNext states that differ ({len(differing)} of {compared // ROUNDS} compared), "
                     "with the patterns that differ:\n")
        for key in sorted(differing):
            report.write(f"  {key}: {differing[key]}\n")
    print(f"eco derive: {len(added)} new registers, {len(differing)} next states differ, "
          f"{len(dropped)} registers dropped; see {report_path}")
    if not added and not differing:
        fail("the two netlists do not differ")


if __name__ == "__main__":
    main()
