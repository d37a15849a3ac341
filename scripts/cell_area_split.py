#!/usr/bin/env python3
"""Standard-cell area of layouts by kind, from their DEFs and the kit's LEFs.

usage: cell_area_split.py LEF_DIR DEF[:POWER_TSV]...

Splits the cells (all but macros, taps, decap and filler) into the routed
ECO's hold cells, clock cells by where they stand in the tree, spare cells
and the rest.
With sign-off's table of power by instance after a DEF, each kind's power
is summed too. Fails on a DEF without components, a master without a size,
or a power table that misses a cell.
"""

import glob
import os
import re
import sys
from collections import Counter

SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fakeregfile")


def fail(message):
    sys.exit(f"FAIL cell area: {message}")


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        fail(f"no cell sizes in {lef_dir}")
    return sizes


def kind(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold cells (routed ECO)"
    if not (name.startswith("clk") or master.startswith("ICG")):
        return "logic"
    if "clk_feeder_net" in name:
        return "clock: main tree"
    if "clk_branch_net" in name:
        return "clock: under branches"
    if "clk_active_clone_net" in name:
        return "clock: under gate copies"
    if re.match(r"clkbuf_.*__\d+_$", name):
        return "clock: under other gates"
    if master.startswith("ICG"):
        if "active_gate" in name or "clone" in name:
            return "clock: register file active gates"
        if "shadow_gate" in name:
            return "clock: register file shadow gates"
        return "clock: other gates"
    if name.startswith("clk_branch_"):
        return "clock: branch buffers"
    return "clock: feeder and macro buffers"


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip().splitlines()[2])
    sizes = cell_sizes(sys.argv[1])
    for argument in sys.argv[2:]:
        path, _, power_path = argument.partition(":")
        power = {}
        if power_path:
            try:
                for line in open(power_path):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "instance" and len(fields) == 6:
                        power[fields[0]] = float(fields[5]) * 1e3
            except (OSError, ValueError) as error:
                fail(f"cannot read power table {power_path}: {error}")
            if not power:
                fail(f"{power_path} has no instance lines")
        counts, areas, powers = Counter(), Counter(), Counter()
        inside = False
        try:
            lines = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not inside or len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if master.startswith(SKIPPED):
                continue
            if master not in sizes:
                fail(f"{path}: no size for {master}")
            counts[kind(name, master)] += 1
            areas[kind(name, master)] += sizes[master]
            if power:
                # DEF escapes the brackets of bus and generate names
                plain = name.replace("\\[", "[").replace("\\]", "]")
                if plain not in power:
                    fail(f"{power_path}: no power for {plain}")
                powers[kind(name, master)] += power[plain]
        if not counts:
            fail(f"{path} has no placed standard cell")
        print(path + (f" (power from {power_path}, mW)" if power else ""))

        def line(label, keys):
            text = f"  {label:38s} {sum(counts[key] for key in keys):6d} {sum(areas[key] for key in keys):9.1f}"
            if power:
                text += f" {sum(powers[key] for key in keys):8.3f}"
            print(text)

        for key in sorted(counts):
            line(key, [key])
        line("clock cells", [key for key in counts if key.startswith("clock")])
        line("all", list(counts))


if __name__ == "__main__":
    main()
