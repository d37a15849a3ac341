#!/usr/bin/env python3
import re
import sys

EAST = re.compile(r"^(m_axis_|scan_out)")


def fail(message):
    print(f"FAIL views lef: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    pin = None
    layer = None
    supply = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin, layer, supply = words[1], None, False
            pins[pin] = []
        elif pin and words[0] == "USE" and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
            supply = True
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"{path} line {number} not understood: {line.strip()}")
            pins[pin].append((layer, *(round(float(value) * 1000) for value in words[1:5])))
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            if supply:
                del pins[pin]
            pin = None
    if size is None or not pins:
        fail(f"{path} gives no SIZE or no signal pins")
    return size, pins


def main():
    if len(sys.argv) != 5:
        fail("usage: check_lef_slot.py LEF REFERENCE_LEF WIDTH HEIGHT")
    lef, reference_lef, width, height = sys.argv[1:]
    slot = (round(float(width) * 1000), round(float(height) * 1000))
    size, pins = read_lef(lef)
    reference_size, reference = read_lef(reference_lef)
    # West pins keep the reference's shapes, east pins its layer, y and
    # width on the slot's east edge.
    faults = []
    size_dbu = tuple(round(value * 1000) for value in size)
    if size_dbu != slot:
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the slot's {slot[0] / 1000:.3f} x {slot[1] / 1000:.3f} um")
    shift = slot[0] - round(reference_size[0] * 1000)
    west = east = 0
    for name in sorted(set(pins) | set(reference)):
        if name not in pins or name not in reference:
            faults.append(f"{name} in only one of the abstracts")
            continue
        wanted = reference[name]
        if EAST.match(name):
            wanted = [(layer, x1 + shift, y1, x2 + shift, y2) for layer, x1, y1, x2, y2 in wanted]
        if sorted(pins[name]) != sorted(wanted):
            faults.append(f"{name} at {sorted(pins[name])}, the reference gives {sorted(wanted)}")
        elif EAST.match(name):
            east += 1
        else:
            west += 1
    if faults:
        for fault in faults[:10]:
            print(f"FAIL views lef: {fault}")
        sys.exit(1)
    print(f"views lef: {size[0]:.3f} x {size[1]:.3f} um as the slot gives, {west} west pins as in "
          f"{reference_lef}, {east} east pins at its y on the new east edge")


if __name__ == "__main__":
    main()
