#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one block.

usage: eco_rerouted.py START_DEF FINAL_DEF CHANGE_FILE OUT

Writes one line a net: its name and whether the ECO changed its pins
("pins", from the change file's net lines) or the router moved it to make
way ("moved"). A net that only one DEF has counts as rerouted.
"""

import re
import sys


def fail(message):
    sys.exit(f"FAIL eco rerouted: {message}")


def routing(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for chunk in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = chunk.split()[0]
        index = chunk.find("+ ROUTED")
        nets[name] = chunk[index:] if index >= 0 else ""
    if not nets:
        fail(f"no nets read from {path}")
    return nets


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    start, final = routing(sys.argv[1]), routing(sys.argv[2])
    changed = set()
    for line in open(sys.argv[3]):
        words = line.split()
        if words and words[0] == "net":
            if len(words) != 2:
                fail(f"line not understood: {line.strip()}")
            changed.add(words[1])
    if not changed:
        fail(f"{sys.argv[3]} lists no net")
    rerouted = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    with open(sys.argv[4], "w") as out:
        for name in rerouted:
            out.write(f"{name} {'pins' if name in changed else 'moved'}\n")
    moved = [name for name in rerouted if name not in changed]
    print(f"eco rerouted: {len(rerouted)} nets routed again, {len(rerouted) - len(moved)} with changed pins, "
          f"{len(moved)} moved to make way ({', '.join(moved) or 'none'})")


if __name__ == "__main__":
    main()
