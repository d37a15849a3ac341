#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class NetlistError(Exception):
    pass


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


# Escaped names keep their backslash, so that an escaped "a[3]" stays apart
# from bit 3 of the bus a.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[().,;=\[\]:{}]|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("\\"):
            token = re.sub(r"\s+", "", token)
        yield token


def parse(path):
    stream = list(tokens(read_statements(path)))
    instances = {}
    assigns = {}
    position = 0
    depth = 0
    keywords = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
    while position < len(stream):
        token = stream[position]
        if token == "module":
            depth += 1
            if depth > 1:
                raise NetlistError("more than one module in the netlist")
            while stream[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token in keywords:
            while stream[position] != ";":
                position += 1
            position += 1
            continue
        if token == "assign":
            end = stream.index(";", position)
            statement = stream[position + 1:end]
            if len(statement) != 3 or statement[1] != "=":
                raise NetlistError("unparsed assign: " + " ".join(statement))
            assigns[statement[0]] = statement[2]
            position = end + 1
            continue
        cell = token
        name = stream[position + 1]
        if stream[position + 2] != "(":
            raise NetlistError(f"unparsed statement at {cell} {name}")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                raise NetlistError(f"{name}: positional connection")
            pin = stream[position + 1]
            if stream[position + 2] != "(":
                raise NetlistError(f"{name}: unparsed pin {pin}")
            position += 3
            net = []
            while stream[position] != ")":
                net.append(stream[position])
                position += 1
            # Buses of the macros come as concatenations, which no chain uses.
            if len(net) == 1:
                pins[pin] = net[0]
            position += 1
        if stream[position + 1] != ";":
            raise NetlistError(f"{name}: missing semicolon")
        position += 2
        if name in instances:
            raise NetlistError(f"instance {name} twice")
        instances[name] = (cell, pins)
    return instances, assigns


def trace(instances, assigns):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        port_in = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        length = 0
        inverters = 0
        seen = set()
        while True:
            while net in assigns:
                net = assigns[net]
            if net == port_in:
                break
            if net in seen:
                raise NetlistError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net not in drivers:
                raise NetlistError(f"chain {index}: net {net} has no driver and is not {port_in}")
            name, pin = drivers[net]
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                if name in on_chain:
                    raise NetlistError(f"{name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
                length += 1
                net = pins.get("SI")
            elif BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                inverters += 1
                net = pins.get("A")
            else:
                raise NetlistError(f"chain {index} passes through {name} ({cell})")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has an open input")
        # Every SDFH and SDFL gives QN as the inverse of SI in shift.
        chains.append((length, (length + inverters) % 2, inverters))
    scan_flops = [name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    return chains, len(scan_flops), off_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="memory file for $readmemh: inversion in bit 31, length below")
    arguments = parser.parse_args()
    try:
        instances, assigns = parse(arguments.netlist)
        chains, scan_flops, off_chain = trace(instances, assigns)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chain table: {error}")
        return 1
    except IndexError:
        print(f"FAIL scan chain table: {arguments.netlist} ends inside a statement")
        return 1
    print("chain  length  inverters  inverted")
    for index, (length, inverted, inverters) in enumerate(chains):
        print(f"{index:5d}  {length:6d}  {inverters:9d}  {'yes' if inverted else 'no'}")
    total = sum(chain[0] for chain in chains)
    print(f"FIGURE scan_flops {scan_flops}, on chains {total}")
    if off_chain or total != scan_flops:
        print(f"FAIL scan chain table: {len(off_chain)} scan flops off the chains, {' '.join(off_chain[:5])}")
        return 1
    if min(chain[0] for chain in chains) == 0:
        print("FAIL scan chain table: a chain holds no flop")
        return 1
    with open(arguments.table, "w") as handle:
        for length, inverted, _ in chains:
            handle.write(f"{(inverted << 31) | length:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
