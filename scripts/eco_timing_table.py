#!/usr/bin/env python3
"""Before-and-after table of an ECO's timing.

usage: eco_timing_table.py TIMING_DIR REROUTED_LIST

TIMING_DIR holds {before,after}_{func,shift}_{slow,fast}.txt from
scripts/eco_timing.tcl. For each net routed again: the worst setup slack at
SS and hold slack at FF over both modes, before and after. For the clock:
every sink's arrival in function mode at both corners, and the largest
change.
"""

import os
import sys

SIDES = ("before", "after")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(message):
    sys.exit(f"FAIL eco timing table: {message}")


def read(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    nets, clocks = {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net" and len(words) == 3 and words[2] == "absent":
            nets[words[1]] = None
        elif words[0] in ("net", "endpoint") and len(words) == 6:
            nets[("endpoint " if words[0] == "endpoint" else "") + words[1]] = (value(words[3]), value(words[5]))
        elif words[0] == "clk" and len(words) == 3:
            clocks[words[1]] = float(words[2])
        else:
            fail(f"{path}: line not understood: {line.strip()}")
    if not clocks:
        fail(f"{path} has no clock arrivals")
    return nets, clocks


def value(word):
    return None if word == "untimed" else float(word)


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def show(number):
    return "untimed" if number is None else f"{number:+.1f}"


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[2])
    folder, listing = sys.argv[1:]
    data = {(side, mode, corner): read(os.path.join(folder, f"{side}_{mode}_{corner}.txt"))
            for side in SIDES for mode in MODES for corner in CORNERS}
    rerouted = [line.split() for line in open(listing) if line.strip()]

    print("Nets routed again: worst slack through their pins over both modes (ps)")
    print(f"{'net':32} {'kind':6} {'setup SS before':>15} {'after':>8} {'hold FF before':>15} {'after':>8}")
    worst_setup, worst_hold = None, None
    for name, kind in rerouted:
        row = []
        for check, corner, index in (("setup", "slow", 0), ("hold", "fast", 1)):
            for side in SIDES:
                values = []
                for mode in MODES:
                    entry = data[(side, mode, corner)][0].get(name)
                    values.append(None if entry is None else entry[index])
                row.append(worst(values))
        print(f"{name:32} {kind:6} {show(row[0]):>15} {show(row[1]):>8} {show(row[2]):>15} {show(row[3]):>8}")
        if row[1] is not None:
            worst_setup = row[1] if worst_setup is None else min(worst_setup, row[1])
        if row[3] is not None:
            worst_hold = row[3] if worst_hold is None else min(worst_hold, row[3])
    print(f"worst after the change: setup {show(worst_setup)} ps at SS, hold {show(worst_hold)} ps at FF")

    endpoints = sorted({name for key in data for name in data[key][0] if name.startswith("endpoint ")})
    if endpoints:
        print("\nEndpoints that the change touches: slack at SS and FF over both modes (ps)")
        print(f"{'endpoint':45} {'setup SS before':>15} {'after':>8} {'hold FF before':>15} {'after':>8}")
    for name in endpoints:
        row = []
        for corner, index in (("slow", 0), ("fast", 1)):
            for side in SIDES:
                row.append(worst([data[(side, mode, corner)][0][name][index] for mode in MODES
                                  if data[(side, mode, corner)][0].get(name)]))
        print(f"{name[9:]:45} {show(row[0]):>15} {show(row[1]):>8} {show(row[2]):>15} {show(row[3]):>8}")

    print("\nClock arrival at every sink, function mode (ps)")
    for corner in CORNERS:
        before = data[("before", "func", corner)][1]
        after = data[("after", "func", corner)][1]
        if set(before) != set(after):
            fail(f"the clock sinks differ at {corner}: {sorted(set(before) ^ set(after))[:3]}")
        changes = sorted(((after[pin] - before[pin], pin) for pin in before), key=lambda item: -abs(item[0]))
        moved = sum(1 for change, _ in changes if abs(change) >= 0.05)
        largest, pin = changes[0]
        print(f"{corner}: {len(before)} sinks, {moved} moved by 0.05 ps or more, largest change {largest:+.2f} ps at {pin}")


if __name__ == "__main__":
    main()
